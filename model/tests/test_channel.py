import pytest

from model.channel import SINE_TABLE, ChannelTrack, channel_output, phasor, rotate, saturate


def test_sine_table():
    assert len(SINE_TABLE) == 65
    assert SINE_TABLE[0] == 0
    assert SINE_TABLE[64] == 127
    assert SINE_TABLE[32] == 90
    assert SINE_TABLE[1] == 3


@pytest.mark.parametrize(
    "angle, expected",
    [
        (0, (0, 127)),
        (16, (49, 117)),
        (64, (127, 0)),
        (80, (117, -49)),
        (128, (0, -127)),
        (144, (-49, -117)),
        (192, (-127, 0)),
        (208, (-117, 49)),
        (255, (-3, 127)),
    ],
)
def test_phasor_quadrants(angle, expected):
    assert phasor(angle) == expected


def phase(angle):
    return angle << 24


def test_rotation_by_quarter_turns():
    value_i = 256 * 20
    value_q = 256 * -12
    scale = 256 * 127
    expected = {
        0: (40, -24),
        64: (-24, -40),
        128: (-40, 24),
        192: (24, 40),
    }
    for angle, outputs in expected.items():
        assert rotate(value_i, value_q, phase(angle)) == outputs
    assert scale == 32512


def test_rotation_uses_the_top_eight_bits():
    assert rotate(5120, 0, phase(64) | 0xFFFFFF) == rotate(5120, 0, phase(64))


def test_output_rounds_half_up():
    # 65 * 127 = 8255 is just above half of 2^14, 64 * 127 = 8128 just below
    assert rotate(64, 0, 0) == (0, 0)
    assert rotate(65, 0, 0) == (1, 0)
    assert rotate(-64, 0, 0) == (0, 0)
    assert rotate(-65, 0, 0) == (-1, 0)
    assert rotate(-194, 0, 0) == (-2, 0)
    assert rotate(0, 64, 0) == (0, 0)
    assert rotate(0, -65, 0) == (0, -1)


def test_output_saturates():
    assert rotate(256 * 80, 0, 0) == (127, 0)
    assert rotate(-256 * 80, 0, 0) == (-128, 0)
    assert rotate(256 * 60, 256 * 60, phase(32)) == (127, 0)
    assert saturate(200, 8) == 127
    assert saturate(-129, 8) == -128
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768


def test_farrow_overshoot_saturates():
    # the interpolator overshoots to about -51.3 LSB here, and a 45 degree turn adds I and Q
    samples = [0, 0, 31, -32, -32, 31, 0, 0]
    delay = (0 << 24) | (129 << 16)
    assert channel_output(samples, samples, 4, delay, 32 << 24) == (-128, 0)
    assert channel_output(samples, [-value for value in samples], 4, delay, 32 << 24) == (0, 127)


def test_zero_delay_passes_samples():
    samples_i = [31, -32, 5, 0, -7]
    samples_q = [-32, 31, 0, 9, 1]
    for sample in range(2, 4):
        expected_i = ((256 * samples_i[sample] * 127) + 8192) >> 14
        expected_q = ((256 * samples_q[sample] * 127) + 8192) >> 14
        assert channel_output(samples_i, samples_q, sample, 0, 0) == (expected_i, expected_q)


def test_integer_delay_reads_older_samples():
    samples_i = list(range(-20, 20))
    samples_q = [0] * 40
    assert channel_output(samples_i, samples_q, 30, 7 << 24, 0) == channel_output(samples_i, samples_q, 23, 0, 0)


def test_accumulators_stop_after_1024_samples():
    track = ChannelTrack()
    track.switch(100, (5 << 24, 3 << 10, 0x40000000, 0x01000000))
    assert track.accumulators(99) == (0, 0)
    assert track.accumulators(100) == (5 << 24, 0x40000000)
    assert track.accumulators(101) == ((5 << 24) + (3 << 10), 0x41000000)
    last = track.accumulators(100 + 1024)
    assert track.accumulators(100 + 5000) == last
    assert last == ((5 << 24) + 1024 * (3 << 10), (0x40000000 + 1024 * 0x01000000) % (1 << 32))


def test_delay_and_phase_switch_on_the_same_sample():
    track = ChannelTrack()
    track.switch(50, (0, 0, 0, 0))
    track.switch(80, (200 << 24, 0, 0x80000000, 0))
    assert track.accumulators(79) == (0, 0)
    assert track.accumulators(80) == (200 << 24, 0x80000000)


def test_unknown_calibration_needs_silence():
    track = ChannelTrack()
    for sample in range(600):
        track.add_sample(1 if sample == 250 else 0, 0)
    track.switch(10, None)
    assert track.output(200) == (0, 0)
    assert track.output(500) == (0, 0)
    with pytest.raises(ValueError):
        track.output(300)
