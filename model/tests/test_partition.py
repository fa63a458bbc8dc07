import pytest

from model.channel import channel_output
from model.geometry import pack_word
from model.partition import (
    CLAMP_COUNT,
    Access,
    CalibrationStore,
    PartitionModel,
    broadcast_beats,
    pack_samples,
    partition_latency,
    unpack_samples,
)


def test_latency():
    assert [partition_latency(taps) for taps in (4, 5, 6)] == [16, 16, 17]


def test_sample_fields():
    samples = [(31, -32), (-1, 0), (5, -6), (-32, 31)]
    word = pack_samples(samples)
    assert word & 0xFFF == (31 << 6) | 0x20
    assert unpack_samples(word, 4) == samples


def test_broadcast_beats():
    beats = broadcast_beats(-1, 2, -(1 << 18), (1 << 18) - 1, 0xABCDEF, 63, 0xFFFF)
    assert beats == [0xFFFFFFFF, 2, 0xFFFC0000, 0x3FFFF, 0xABCDEF, 0x3FFFFF]


def test_holding_register():
    store = CalibrationStore()
    store.write(0x008, 0x11111111)
    store.write(0x00C, 0x22222222)
    store.write(0x008, 0x33333333)
    assert store.read(0x008) == 0x11111111
    assert store.read(0x00C) == 0x22222222
    store.write(0x014, 0x44444444)
    assert store.read(0x010) == 0x33333333
    assert store.read(0x014) == 0x44444444


def test_window_and_clamp_count():
    store = CalibrationStore()
    assert store.read(0x804) == 0
    store.write(0xFFC, 5)
    assert store.read(0xFFC) == 0
    store.clamp_count = 7
    assert store.read(CLAMP_COUNT) == 7
    store.write(CLAMP_COUNT, 0x1234)
    assert store.read(CLAMP_COUNT) == 0
    store.clamp_count = 0xFFFF
    store.words[3] = pack_word(0, 0, 0xFFFF, 0)
    store.geometry(3, 0, 0, 0, 0, 0, 0, 0)
    assert store.clamp_count == 0xFFFF


def test_reset_keeps_the_macro():
    store = CalibrationStore()
    store.write(0x000, 1)
    store.write(0x004, 2)
    store.clamp_count = 3
    store.reset()
    assert store.read(0x000) == 1
    assert store.read(CLAMP_COUNT) == 0


def rows_for(length, samples, beats=(), applies=()):
    rows = []
    beat_rows = dict(beats)
    for cycle in range(length):
        reset_n = 0 if cycle < 4 else 1
        beat = beat_rows.get(cycle)
        rows.append((reset_n, int(beat is not None), int(cycle in applies), beat or 0, pack_samples(samples[cycle])))
    return rows


def setup_words(value):
    accesses = []
    for channel in range(4):
        accesses.append(Access("write", 8 * channel, value & 0xFFFFFFFF, 10, 10))
        accesses.append(Access("write", 8 * channel + 4, value >> 32, 11, 11))
    return accesses


def test_switch_sample_is_the_one_on_the_pins_with_pt_apply():
    length = 900
    samples = [[((cycle * 7) % 64 - 32, (cycle * 5) % 64 - 32)] * 4 for cycle in range(length)]
    delay_word = pack_word(0, 0, 10 * 256, 0)
    beats = list(enumerate(broadcast_beats(0, 0, 0, 0, 0, 0, 0), start=300))
    rows = rows_for(length, samples, beats, applies={600})
    expect = PartitionModel().run(rows, setup_words(delay_word))

    column_i = [row[0][0] for row in samples]
    column_q = [row[0][1] for row in samples]
    latency = 16
    assert expect[599 + latency] == tuple(4 * value for value in channel_output(column_i, column_q, 599, 0, 0))
    assert expect[600 + latency] == tuple(4 * value for value in channel_output(column_i, column_q, 600, 10 << 24, 0))
    assert expect[255 + latency] is None
    assert expect[260 + latency] is not None


def test_apply_without_broadcast_is_ignored():
    length = 1500
    samples = [[(cycle % 50 - 25, 3)] * 4 for cycle in range(length)]
    beats = list(enumerate(broadcast_beats(0, 0, 0, 0, 0, 0, 0), start=300))
    with_second = PartitionModel().run(rows_for(length, samples, beats, {600, 1000}), setup_words(pack_word(0, 0, 2560, 0)))
    without = PartitionModel().run(rows_for(length, samples, beats, {600}), setup_words(pack_word(0, 0, 2560, 0)))
    assert with_second == without


def test_apply_too_soon_is_refused():
    length = 700
    samples = [[(0, 0)] * 4] * length
    beats = list(enumerate(broadcast_beats(0, 0, 0, 0, 0, 0, 0), start=300))
    with pytest.raises(ValueError):
        PartitionModel().run(rows_for(length, samples, beats, {520}), setup_words(0))


def test_commit_meeting_a_broadcast_is_refused():
    length = 700
    samples = [[(0, 0)] * 4] * length
    beats = list(enumerate(broadcast_beats(0, 0, 0, 0, 0, 0, 0), start=300))
    accesses = setup_words(0) + [Access("write", 0x004, 1, 300, 320)]
    with pytest.raises(ValueError):
        PartitionModel().run(rows_for(length, samples, beats, {600}), accesses)


def test_commit_during_the_computation_leaves_the_old_word():
    length = 1000
    samples = [[(cycle % 40 - 20, -5)] * 4 for cycle in range(length)]
    beats = list(enumerate(broadcast_beats(0, 0, 0, 0, 0, 0, 0), start=300))
    old = setup_words(pack_word(0, 0, 2560, 0))
    late = old + [Access("write", 0x000, 0, 306, 306), Access("write", 0x004, 0x00200000, 312, 400)]
    assert PartitionModel().run(rows_for(length, samples, beats, {600}), late) == PartitionModel().run(
        rows_for(length, samples, beats, {600}), old
    )
