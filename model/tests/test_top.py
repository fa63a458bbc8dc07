import pytest

from model.geometry import pack_word
from model.partition import Access, pack_samples
from model.pointing import CTRL, STATUS, pack_update
from model.top import TopModel, lane_of, top_latency

LENGTH = 700


def quiet_rows(length=LENGTH):
    return [[1, 0, 0, 0, [(0, 0)] * 32] for _ in range(length)]


def finish(rows):
    return [tuple(row[:4]) + (pack_samples(row[4]),) for row in rows]


def impulse_rows(lane, row, length=LENGTH):
    rows = quiet_rows(length)
    rows[row][4] = [(0, 0)] * 32
    rows[row][4][lane] = (31, -32)
    return rows


def test_latency():
    assert [top_latency(taps) for taps in (4, 5, 6)] == [25, 25, 26]


def test_beam_out_valid_rises_at_256_plus_latency():
    expect = TopModel().run(finish(quiet_rows()), [])
    valid = [entry[1] for entry in expect]
    assert valid.index(1) == 256 + 25
    assert all(valid[256 + 25:])
    assert all(entry[0] for entry in expect)
    ready = [entry[2] for entry in expect]
    assert ready[0] == 0
    assert all(ready[1:])


@pytest.mark.parametrize("lane", [0, 7, 8, 13, 31])
def test_impulse_latency_on_every_lane(lane):
    expect = TopModel().run(finish(impulse_rows(lane, 400)), [])
    beams = [index for index, entry in enumerate(expect) if entry[3] or entry[4]]
    assert beams == [400 + 25]
    assert expect[425][3:] == (62, -63)


def test_lane_order():
    assert lane_of(0, 0) == 0
    assert lane_of(7, 0) == 7
    assert lane_of(1, 2) == 17
    assert lane_of(7, 3) == 31


def cascade_rows():
    rows = quiet_rows()
    for row in range(LENGTH):
        rows[row][1:4] = [1, 32000 + row, -32000 - row]
    rows[400][4] = [(0, 0)] * 32
    rows[400][4][5] = (31, -32)
    return rows


def test_cascade_is_ignored_until_enabled():
    expect = TopModel().run(finish(cascade_rows()), [])
    assert expect[425][3:] == (62, -63)
    assert expect[424][3:] == (0, 0)


def test_cascade_adds_three_cycles_late_and_saturates():
    enable = Access("write", CTRL, 1, 40, 40)
    rows = cascade_rows()
    for row in range(30, 50):
        rows[row][1] = 0
    rows[660][4] = [(0, 0)] * 32
    rows[660][4][9] = (31, -32)
    rows[680][1:4] = [1, 32767, -32768]
    expect = TopModel().run(finish(rows), [enable])
    assert expect[424][3:] == (32000 + 421, -32000 - 421)
    assert expect[425][3:] == (32000 + 422 + 62, -32000 - 422 - 63)
    assert expect[683][3:] == (32767, -32768)
    assert expect[684][3:] == (32000 + 681, -32000 - 681)


def test_enable_change_meeting_cascade_traffic_is_refused():
    with pytest.raises(ValueError):
        TopModel().run(finish(cascade_rows()), [Access("write", CTRL, 1, 40, 60)])


def calibrated(lane, word, offsets):
    partition = lane % 8
    channel = lane // 8
    base = 0x010000 | (partition << 12)
    accesses = []
    for carrier_bin in offsets:
        address = 8 * (4 * carrier_bin + channel)
        accesses.append(Access("write", base + address, word & 0xFFFFFFFF, 30, 30))
        accesses.append(Access("write", base + address + 4, word >> 32, 31, 31))
    return accesses


def test_programmed_delay_on_one_lane():
    lane = 13
    rows = impulse_rows(lane, 500, 800)
    accesses = calibrated(lane, pack_word(0, 0, 40 * 256, 0), [0])
    offers = [(60, pack_update(300, 0, 0, 0))]
    expect = TopModel().run(finish(rows), accesses, offers)
    beams = [index for index, entry in enumerate(expect) if entry[3] or entry[4]]
    assert beams == [500 + 40 + 25]


def test_uncalibrated_lane_must_be_silent():
    rows = impulse_rows(3, 500, 800)
    offers = [(60, pack_update(300, 0, 0, 0))]
    with pytest.raises(ValueError):
        TopModel().run(finish(rows), [], offers)


def test_core_reset_in_mid_test():
    rows = quiet_rows(1200)
    for row in range(300, 310):
        rows[row][0] = 0
    rows[800][4] = [(0, 0)] * 32
    rows[800][4][2] = (31, -32)
    expect = TopModel().run(finish(rows), [])
    assert [entry[0] for entry in expect[298:315]] == [1, 1, 0, 0, 0] + [1] * 12
    assert [entry[2] for entry in expect[298:315]] == [1, 1] + [0] * 13 + [1] * 2
    restart = 312
    valid = [entry[1] for entry in expect]
    assert valid[:300] == [0] * 281 + [1] * 19
    assert valid[300:].index(1) + 300 == restart + 256 + 25
    assert expect[825][3:] == (62, -63)


def test_update_offered_during_reset_is_taken_at_timebase_one():
    rows = quiet_rows(1200)
    for row in range(300, 310):
        rows[row][0] = 0
    model = TopModel()
    model.run(finish(rows), [], [(305, pack_update(1024, 0, 0, 0))])
    assert model.driven[305:314] == [(1, pack_update(1024, 0, 0, 0))] * 9
    assert model.driven[314] == (0, 0)
    assert model.ready[312:314] == [0, 1]
    assert model.moves[0][0] == 314
    assert model.moves[0][1].moved == 2
    assert (model.moves[0][1].du, model.moves[0][1].dv) == (0, 0)


def test_update_at_reset_entry_is_refused():
    rows = quiet_rows(1200)
    for row in range(300, 310):
        rows[row][0] = 0
    with pytest.raises(ValueError):
        TopModel().run(finish(rows), [], [(301, pack_update(1024, 0, 0, 0))])


def test_ring_access_during_reset_gets_an_error():
    rows = quiet_rows(1200)
    for row in range(300, 600):
        rows[row][0] = 0
    inside = Access("read", STATUS, 0, 320, 590)
    after = Access("read", STATUS, 0, 700, 800)
    straddling = Access("read", STATUS, 0, 590, 640)
    model = TopModel()
    model.run(finish(rows), [inside, after])
    assert (inside.response, after.response) == ("error", "done")
    with pytest.raises(ValueError):
        TopModel().run(finish(rows), [straddling])


def test_unmapped_addresses():
    rows = quiet_rows(400)
    accesses = [Access("read", address, 0, 100, 120) for address in (0x020000, 0x018000, 0x01F800, 0x00FF00)]
    TopModel().run(finish(rows), accesses)
    assert [access.response for access in accesses] == ["error", "error", "error", "done"]
    assert accesses[3].value == 0


def test_status_read_meeting_a_move_is_refused():
    rows = quiet_rows(800)
    offers = [(200, pack_update(600, 0, 0, 0))]
    with pytest.raises(ValueError):
        TopModel().run(finish(rows), [Access("read", STATUS, 0, 150, 250)], offers)


def test_top_is_the_sum_of_eight_partitions():
    from model import gen_cases
    from model.partition import PartitionModel, broadcast_beats

    case = gen_cases.top_steps()
    rows = []
    for row in range(case.length):
        samples = pack_samples([case.lanes[lane][row] for lane in range(32)])
        rows.append((case.reset_n[row],) + case.cascade[row] + (samples,))
    model = TopModel()
    expect = model.run(rows, case.ring.schedule(), case.offers)

    # partition cycle = timebase + shift, with its own reset in cycles 0 to 3
    shift = 10
    length = case.length + shift
    sums = {}
    for partition in range(8):
        part_rows = []
        beats = {}
        applies = set()
        for _, move in model.moves:
            values = broadcast_beats(move.u, move.v, move.du, move.dv, move.carrier, move.carrier_bin, move.cascade)
            for index, beat in enumerate(values):
                beats[move.moved + shift + 3 + index] = beat
            applies.add(move.switch + shift)
        for cycle in range(length):
            timebase = cycle - shift
            lanes = [lane_of(partition, channel) for channel in range(4)]
            samples = [case.lanes[lane][timebase] if timebase >= 0 else (0, 0) for lane in lanes]
            beat = beats.get(cycle)
            reset_n = 0 if cycle < 4 else 1
            part_rows.append((reset_n, int(beat is not None), int(cycle in applies), beat or 0, pack_samples(samples)))
        part = PartitionModel()
        part.store.words = dict(model.stores[partition].words)
        for cycle, value in enumerate(part.run(part_rows, [])):
            if value is not None:
                total = sums.setdefault(cycle - shift - 16, [0, 0])
                total[0] += value[0]
                total[1] += value[1]

    checked = 0
    for timebase, entry in enumerate(expect):
        sample = timebase - 25
        if entry[1] and sample in sums:
            assert entry[3:] == tuple(sums[sample]), sample
            checked += 1
    assert checked > 3000
