import filecmp

from model import gen_cases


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
