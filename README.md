# Mesquite-TTD

Mesquite-TTD is a 32-channel true-time-delay receive beamformer in ASAP7 at
1.125 GHz. It takes 6-bit I/Q samples of 32 subarray channels, one per clock,
delays each channel by an integer plus a fractional sample (cubic Farrow
interpolator), rotates it by a carrier phase, sums the channels and adds the
beam of the upstream chip of a panel cascade. Delay and phase slew between
pointing updates that arrive every 1,024 samples. The design is eight mirrored
hardened partitions (`ttd_part`, four channels and five SRAMs each) around a
flat spine, with the top level `mesquite_ttd`.

![Placed top level: eight partitions with their macros on the outer edges, spine cells in the middle and the south band](runs/layout_top.png)

## Status

Not signed off. The partition is detailed-routed, and sign-off's timing and
layout checks pass on it except the clock slew on one branch and the static IR
drop (r06). The top is placed, with a clock tree and global routing, and is
not detailed-routed yet. What passes today, in CI at every landing: the
model's tests, the cases regenerated equal, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through global
placement with the floorplan and scan check, `signoff run --early` at both
levels and the four-state check.

Open: the partition's IR drop (0.96% against 0.4%) and clock slew (98 ps
against 60 ps on 18 pins), its DRC, LVS, equivalence, crossings and gate-level
runs; detailed routing, GDS and every layout and timing check of the top; flat timing across both
levels; the scan shift simulation of the top (the partition's six chains
shift, r05); the top's two crossing paths and its hold
misses (runs/r04_top_global_route.rst). The partition is 2.6 times the planned
cell count (below).

Bench figures come from commit 78b6c79; layout figures from the runs named in
runs/index.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk` at SS, setup | 0.888889 ns, WNS >= 0 | partition +11.8 ps routed (sign-off); top -23.8 ps after global route (flow timer) | r06, r04 |
| Hold, SS and FF | WNS >= 0 | partition +2.6 ps at FF routed (sign-off); top -44.3 ps after global route | r06, r04 |
| Static IR drop, partition | 0.4% | 0.96% VDD, 0.90% VSS | r06 |
| Clock slew at TT | 60 ps | partition 98 ps on 18 of 6,333 pins | r06 |
| Throughput | 1 beam sample per cycle | 1.0 | bench `test=workload` |
| Latency at zero delay | at most 28 cycles | 23 cycles on every lane | bench `test=impulse`, `test=workload` |
| Latency spread over 32 lanes | 0 | 0 | same |
| Mutants caught | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 18/20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | pass at both levels | `signoff --only coverage` |
| Partition size | about 27,000 cells (limit 81,000 synthesized) | 70,598 synthesized, 75,046 placed | first synthesis, r03 |
| Partition utilization | 53% in the final layout | 52.99% routed | r06 |
| SLVT share | at most 28% | partition 25.5%, top 12.4% | r03, r04 |
| Partition power | | 77.6 mW on the workload (macros 38.8 mW) | r06 |
| Scan chains | at most 1,500 flops, no chain across an instance | 6 chains of 1,055 to 1,056 flops per partition | r02 |
| Static IR drop, top | 2.1% | not run | |
| DRC, LVS | clean | not run | |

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
| `scripts/run_tests.sh` | the CI suite: model tests, cases up to date, benches, coverage and mutants of both levels, partition flow through global placement, floorplan check, early sign-off, four-state check |
| `make ttd_part-place`, `make mesquite_ttd-place` | a level up to placement, each stage from the saved database of the one before |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's checks |
| `python3 -m model.gen_cases` | writes tests/cases/ again |

The test command of CI is `scripts/run_tests.sh`.
