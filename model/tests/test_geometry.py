from model.geometry import DELAY_MAX, compute, pack_word, unpack_word

ONE = 1 << 17  # unit direction cosine, s18.17


def word(x, y, delay_offset, phase_offset=0):
    return pack_word(round(x * 256), round(y * 256), round(delay_offset * 256), phase_offset)


def test_word_fields():
    value = pack_word(-2, 3, 0xABCD, 0x1234)
    assert value == 0x1234ABCD0003FFFE
    assert unpack_word(value) == (-2, 3, 0xABCD, 0x1234)


def test_delay_from_position_and_cosine():
    delay, rate, _, _, clamped = compute(word(100.0, 0.0, 50.0), ONE // 2, 0, 0, 0, 0, 0)
    assert delay == 100 << 24
    assert rate == 0
    assert not clamped


def test_rate_is_change_over_1024_samples():
    # x = 64 samples per unit, du = 0.5 gives 32 samples over the interval
    _, rate, _, _, clamped = compute(word(64.0, 0.0, 100.0), 0, 0, ONE // 2, 0, 0, 0)
    assert rate * 1024 == 32 << 24
    assert not clamped


def test_start_clamps_at_zero():
    delay, rate, _, _, clamped = compute(word(100.0, 0.0, 10.0), -ONE // 2, 0, 0, 0, 0, 0)
    assert delay == 0
    assert rate == 0
    assert clamped


def test_start_clamps_at_the_top():
    delay, _, _, _, clamped = compute(word(100.0, 0.0, 200.0), ONE // 2, 0, 0, 0, 0, 0)
    assert delay == DELAY_MAX
    assert clamped


def test_start_at_the_top_is_not_a_clamp():
    delay, _, _, _, clamped = compute(word(0.0, 0.0, 224.0), 0, 0, 0, 0, 0, 0)
    assert delay == DELAY_MAX
    assert not clamped


def test_rate_clamp_toward_zero():
    # the R1 handover: delay 10 samples, rate -140 samples per interval
    delay, rate, _, _, clamped = compute(word(100.0, 0.0, 100.0), -round(0.9 * ONE), 0, -round(1.4 * ONE), 0, 0, 0)
    assert delay == (100 << 24) + ((100 * 256 * -round(0.9 * ONE)) >> 1)
    assert rate == -(delay >> 10)
    assert delay + 1024 * rate >= 0
    assert clamped


def test_rate_clamp_toward_the_top():
    delay, rate, _, _, clamped = compute(word(100.0, 0.0, 100.0), round(0.9 * ONE), 0, round(1.8 * ONE), 0, 0, 0)
    assert rate == (DELAY_MAX - delay) >> 10
    assert delay + 1024 * rate <= DELAY_MAX
    assert clamped


def test_rate_that_ends_exactly_at_the_top_is_kept():
    # 100 samples plus 1024 times 124/1024 reaches 224 exactly
    _, rate, _, _, clamped = compute(word(0.0, 0.0, 100.0), 0, 0, 0, 0, 0, 0)
    assert rate == 0
    delay, rate, _, _, clamped = compute(word(124.0, 0.0, 100.0), 0, 0, ONE, 0, 0, 0)
    assert delay + 1024 * rate == DELAY_MAX
    assert not clamped


def test_cascade_offset_moves_delay_not_phase():
    carrier = round(10.4 * 65536)
    calibration = word(40.0, -25.0, 60.0, 0x2345)
    first = compute(calibration, 0x4000, 0x2000, 0x100, -0x80, carrier, 0x0A80)
    second = compute(calibration, 0x4000, 0x2000, 0x100, -0x80, carrier, 0x2540)
    assert second[0] - first[0] == (0x2540 - 0x0A80) << 16
    assert second[1:] == first[1:]


def test_phase_from_carrier_and_delay():
    carrier = 3 << 16
    delay, rate, phase, phase_rate, _ = compute(word(0.0, 0.0, 1.25, 0x4000), 0, 0, 0, 0, carrier, 0)
    # 3 cycles per sample times 1.25 samples is 3.75 cycles, plus a quarter cycle
    assert phase == 0
    assert phase_rate == 0
    delay, rate, phase, _, _ = compute(word(0.0, 0.0, 1.125, 0x0000), 0, 0, 0, 0, carrier, 0)
    assert phase == 0x60000000


def test_negative_rate_wraps_the_phase_rate():
    carrier = 1 << 16
    _, rate, _, phase_rate, _ = compute(word(64.0, 0.0, 100.0), 0, 0, -ONE // 2, 0, carrier, 0)
    assert rate < 0
    assert phase_rate == ((carrier * rate) >> 8) % (1 << 32)
    assert phase_rate > 1 << 31


def test_phase_with_clamped_delay_below_the_cascade_offset():
    carrier = 1 << 16
    _, _, phase, _, clamped = compute(word(100.0, 0.0, 0.0), -ONE, 0, 0, 0, carrier, 0x0100)
    assert clamped
    assert phase == ((carrier * -(1 << 24)) >> 8) % (1 << 32)
