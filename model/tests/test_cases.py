import filecmp

import pytest

from model import gen_cases
from model.geometry import DELAY_MAX, compute, signed
from model.partition import APPLY_GAP, CalibrationStore, PartitionModel, partition_latency
from model.top import top_latency


def geometry_inputs(beats):
    """u, v, du, dv, carrier and cascade of a six-beat broadcast, with the bin left out."""
    return signed(beats[0], 18), signed(beats[1], 18), signed(beats[2], 19), signed(beats[3], 19), beats[4], beats[5] & 0xFFFF


def generate(folder, names):
    for number, (name, scenario) in enumerate(gen_cases.TOP_CASES, start=1):
        if "top/" + name in names:
            scenario().build(folder / "top" / name, number)
    for number, (name, scenario) in enumerate(gen_cases.PART_CASES, start=1):
        if "part/" + name in names:
            scenario().build(folder / "part" / name, number)


def test_generator_is_deterministic(tmp_path):
    names = {"top/impulse", "top/ring_fwd", "part/impulse", "part/steps"}
    generate(tmp_path / "first", names)
    generate(tmp_path / "second", names)
    for name in names:
        comparison = filecmp.dircmp(tmp_path / "first" / name, tmp_path / "second" / name)
        assert not comparison.diff_files
        assert len(comparison.same_files) == 4


def test_wait_too_early_is_refused():
    plan = gen_cases.OperationPlan(gen_cases.RING_TIMING)
    plan.wait(40)
    plan.read(0)
    plan.read(0)
    plan.wait(700)
    try:
        plan.schedule()
    except ValueError:
        return
    raise AssertionError("a wait that two accesses can overrun was accepted")


def test_access_windows():
    plan = gen_cases.OperationPlan(gen_cases.RING_TIMING)
    plan.wait(40)
    plan.read(0)
    plan.read(0)
    plan.wait(1000)
    plan.read(0)
    first, second, third = plan.schedule()
    assert (first.early, first.late) == (50, 399)
    assert (second.early, second.late) == (86, 759)
    assert (third.early, third.late) == (1010, 1359)
    assert plan.last_row() == 1360


def test_file_formats(tmp_path):
    generate(tmp_path, {"top/impulse", "part/impulse"})
    top = tmp_path / "top" / "impulse"
    stim = (top / "stim.hex").read_text().split()
    expect = (top / "expect.hex").read_text().split()
    meta = (top / "meta.hex").read_text().split()
    assert {len(line) for line in stim} == {121}
    assert {len(line) for line in expect} == {9}
    assert int(meta[0], 16) == len(stim) == len(expect)
    assert int(stim[0], 16) >> 482 == 1
    assert (top / "ring.hex").read_text().split()[-1] == "0" * 16

    part = tmp_path / "part" / "impulse"
    stim = (part / "stim.hex").read_text().split()
    assert {len(line) for line in stim} == {21}
    assert int(stim[0], 16) >> 82 == 0
    assert int(stim[4], 16) >> 82 == 1
    assert {len(line) for line in (part / "expect.hex").read_text().split()} == {6}


# PARTITION CASES

def early_apply_case(gap):
    case = gen_cases.PartitionCase(900, 1)
    case.broadcast(300, 0.2, 0.1, 1000, 0, rate=(0, 0))
    case.early_apply(305 + gap)
    case.apply(600)
    return case


def test_early_apply_is_driven_but_not_modelled(tmp_path):
    case = early_apply_case(130)
    assert all(row[2] == 0 for row in case.rows()[400:600])
    case.build(tmp_path, 1)
    stim = [int(line, 16) for line in (tmp_path / "stim.hex").read_text().split()]
    applies = [row for row, word in enumerate(stim) if word >> 80 & 1]
    assert applies == [435, 600]


@pytest.mark.parametrize("gap", [141, 300])
def test_early_apply_after_the_results_is_refused(tmp_path, gap):
    case = early_apply_case(gap)
    with pytest.raises(ValueError):
        case.build(tmp_path, 1)


def test_jumps_meet_every_word_alignment():
    case = gen_cases.part_steps()
    switches = [gen_cases.jump_switch(index) for index in range(gen_cases.JUMP_SWITCHES)]
    assert all(case.applies[row] for row in switches)
    for direction in (0, 1):
        assert {row % 16 for row in switches[direction::2]} == set(range(16))
    delays = []
    for row in switches:
        last_beat = case.last_beat_before(row)
        beats = case.beats[last_beat - 5:last_beat + 1]
        assert row - last_beat >= APPLY_GAP
        delays.append([compute(case.words[4 * gen_cases.JUMP_BIN + channel], *geometry_inputs(beats))[0] >> 24 for channel in range(4)])
    for before, after in zip(delays, delays[1:]):
        assert min(abs(a - b) for a, b in zip(before, after)) >= 64


def test_phase_crosses_a_rotator_step_within_64_lsbs():
    case = gen_cases.part_steps()
    switch = gen_cases.PHASE_SWITCH
    assert case.applies[switch] and not any(case.applies[switch + 1:])
    last_beat = case.last_beat_before(switch)
    inputs = geometry_inputs(case.beats[last_beat - 5:last_beat + 1])
    assert case.length - switch > 1024 + partition_latency(4)
    for channel in range(4):
        _, _, phase, phase_rate, _ = compute(case.words[4 * gen_cases.PHASE_BIN + channel], *inputs)
        assert phase & 64 == 0
        near_carry = [k for k in range(1024) if (phase + k * phase_rate) % (1 << 24) >= (1 << 24) - 64]
        assert len(near_carry) == 32


def test_phase_case_sees_64_lsbs_of_start_phase(monkeypatch):
    case = gen_cases.part_steps()
    plain = PartitionModel().run(case.rows(), case.cfg.schedule())
    geometry = CalibrationStore.geometry

    def shifted(store, channel, *arguments):
        result = geometry(store, channel, *arguments)
        if result is None or channel != 2:
            return result
        return result[0], result[1], result[2] | 64, result[3]

    monkeypatch.setattr(CalibrationStore, "geometry", shifted)
    moved = PartitionModel().run(case.rows(), case.cfg.schedule())
    start = gen_cases.PHASE_SWITCH
    assert sum(a != b for a, b in zip(plain[start:], moved[start:])) >= 8


def test_end_point_words_depend_on_the_top_digit_of_y():
    decisions = []
    for (x, y), (delay_offset, _) in zip(gen_cases.END_POINT_POSITIONS, gen_cases.END_POINT_OFFSETS):
        y = round(y * 256)
        delay = round(delay_offset * 256) << 16
        whole = delay + 1024 * ((y * gen_cases.END_POINT_DV) >> 11)
        partial = delay + 1024 * (((y & 0xFFF) * gen_cases.END_POINT_DV) >> 11)
        decisions.append((whole > DELAY_MAX, partial > DELAY_MAX))
    assert decisions[:3] == [(False, True), (False, True), (True, False)]
    assert decisions[3][0] == decisions[3][1]


# TOP CASES

def test_workload_steers_every_lane_and_holds(tmp_path):
    case = gen_cases.top_workload()
    case.build(tmp_path, 1)
    tracks = case.model.segments[-1].tracks
    switches = [move.switch for _, move in case.moves]
    assert len(switches) == gen_cases.WORKLOAD_UPDATES
    assert case.length - switches[-1] > 1024 + top_latency(4)
    for track in tracks:
        assert [sample for sample, _ in track.switches] == switches
        results = [result for _, result in track.switches]
        assert all(result is not None for result in results)
        assert all(result[1] != 0 and result[3] != 0 for result in results[1:])
        assert len({result[2] for result in results}) == len(results)

    # the read of partition 5 meets the geometry computation after the move
    partition, index = gen_cases.WORKLOAD_READ
    move = case.moves[index][0]
    reads = [entry.access for kind, entry in case.ring.entries
             if kind == "access" and (entry.address >> 12) == 0x10 | partition and entry.operation == "read"]
    assert len(reads) == 1
    assert move - 20 <= reads[0].early <= move
