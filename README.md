# Mesquite-TTD

Mesquite-TTD is a 32-channel true-time-delay receive beamformer in ASAP7 at
1.125 GHz. It takes 6-bit I/Q samples of 32 subarray channels, one per clock,
delays each channel by an integer plus a fractional sample (cubic Farrow
interpolator), rotates it by a carrier phase, sums the channels and adds the
beam of the upstream chip of a panel cascade. Delay and phase slew between
pointing updates that arrive every 1,024 samples. The design is eight mirrored
hardened partitions (`ttd_part`, four channels and five SRAMs each) around a
flat spine, with the top level `mesquite_ttd`.

![Placed top level](runs/layout_top.png)

## Status

STATUS_TEXT

| Target | Limit | Measured | Source |
|---|---|---|---|
TARGET_ROWS

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches of both levels, macro models, four-state check |
| `model/` | bit-exact Python model, Farrow design, case generator |
| `tests/cases/` | generated stimulus and expected output |
| `flow/` | Tcl flow library and per-block setup, floorplan, power, clock and constraints |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest and NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS signs a level off.

## Commands

| Command | What it does |
|---|---|
| `scripts/run_tests.sh` | the CI suite: model tests, cases up to date, benches and mutants of both levels, partition flow through global placement, floorplan check, early sign-off, four-state check |
| `make ttd_part-place`, `make mesquite_ttd-place` | a level up to placement, each stage from the saved database of the one before |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks |
| `python3 -m model.gen_cases` | writes tests/cases/ again |

The test command of CI is `scripts/run_tests.sh`.
