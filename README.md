# Mesquite-TTD

Mesquite-TTD is a 32-channel true-time-delay receive beamformer in ASAP7 at
1.125 GHz. It takes 6-bit I/Q samples of 32 subarray channels, one per clock,
delays each channel by an integer plus a fractional sample (cubic Farrow
interpolator), rotates it by a carrier phase, sums the channels and adds the
beam of the upstream chip of a panel cascade. Delay and phase slew between
pointing updates that arrive every 1,024 samples. The design is eight mirrored
hardened partitions (`ttd_part`, four channels and five SRAMs each) around a
flat spine, with the top level `mesquite_ttd`.

![Routed top level of r25: eight partitions with their macros on the outer edges, spine cells in the middle and the south band](runs/layout_top.png)

## Status

Not signed off: the top gives SIGNOFF OPEN, whose one open row is the
sign-off command's M4.W.3 row (a `tool:` row). The partition `ttd_part` is
signed off. Every figure below is of r25 (runs/r25_pnt_ready_reset.rst),
`make signoff SIGNOFF_ARGS=--record` from an empty build folder on this
machine, of the RTL since commit 51d02b7 (the pointing port's reset flop,
design review G1), with the sign-off runs started at commits 54c5477
(partition) and 3a0f059 (top, its views committed). Before it, the
top's stages to global route were run beside the partition's on the
committed partition views copied into the build folder by hand. The
partition's rebuilt views came out byte for byte equal, so make kept them.
The whole run took 4 h 40 min (15:41 to 20:21 UTC) to the end of both
sign-off runs.

- `ttd_part`: SIGNOFF PASS (29 checks) on r25, whose layout is r14's again
  (and r20's, r21's and r24's), views byte for byte the committed ones. Its
  release run gave SIGNOFF PASS (30 checks) on r14's layout.
- `mesquite_ttd`: SIGNOFF OPEN (29 checks passed). Setup and hold are met in
  both modes at SS, TT and FF, as are the slew limit (worst 289.8 ps at SS
  against 320 ps), the port registers' clock window, routing, LVS, IR drop,
  the grid, crossings, equivalence, the bench, coverage, mutants and the
  gate-level runs. Open:
  - drc: M4.W.3, 2,460 markers on the M4 of the partitions' vias onto their
    SRAMs' supply pins. This row is the command's (a `tool:` row): the top's
    DRC draws the SRAMs inside the partition's GDS as nothing, while the
    partition's own run draws them as their LEF pins, and every such via lies
    within a pin (scripts/check_macro_vias.py, 1,104 vias, seen to fail on a
    via moved 48 nm off its pin). scripts/check_sram_markers.py stands in for
    the row: it fails on any M4.W.3 marker of the top's run that is not on an
    SRAM supply pin of a placed partition, and is seen to fail on a marker on
    the spine axis. On r25 all 2,460 markers lie on such pins.
- Own checks on r25 (`make own-checks` inside `make signoff`): the floorplan check
  passes at both levels, the macro via and M4.W.3 marker checks pass,
  scripts/ir_split.py finds 2.36% VDD and 2.29% VSS across both levels,
  every lane measures 25 cycles (scripts/lane_latency.py), and the scan
  shift simulation passes through the partition's six chains and the top's
  52. Flat timing of both routed levels, with scripts/port_budgets.tcl on
  all eight instances, passes in `func` and `shift` at SS and FF.
  `make own-checks-fault` was not run on r25; each check was seen to fail on
  its bad input on earlier layouts, and the M4.W.3 marker check fails on
  r25's final databases with tests/cases/checks/m4_marker_spine.txt.
- CI runs at every landing: the model's tests, the cases regenerated equal,
  `signoff run --only lock,design,bench,coverage,mutants` at both levels,
  the partition's flow through placement with the floorplan check, `signoff
  run --early` at both levels and the four-state check.

The RTL is frozen at fa588d3, with three changes since: the configuration
bus's mid-spine station, the mid-spine station of the samples, partial
sums, update broadcast and resets (doc/specification.rst, RTL freeze), and
the pointing port's reset flop (51d02b7).

Figures are sign-off's (runs/signoff.csv, written by r25's run) and the own
checks' of r25 unless another run is named. The partition of r25 is r14's
layout again, so r14's figures stand for it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk` at SS, setup | 0.888889 ns, WNS >= 0 | partition +21.0 ps; top +5.9 ps | r25 (sign-off) |
| Hold, SS and FF | WNS >= 0 | partition +7.1 ps; top +1.6 ps | r25 (sign-off) |
| Flat timing, both levels | WNS >= 0 | setup +5.9 ps at SS; hold +16.4 ps at SS, +1.6 ps at FF; met in both modes | r25, scripts/flat_timing.tcl |
| Partition port budgets in all eight instances | inputs from -10 ps, outputs held 30 ps, 0.5 ns (func) and 3.0 ns (shift) | met in both modes at SS and FF; earliest input -0.7 ps at FF (u_part7, smp_in[27]); scan ports up to 2.72 ns in shift | r25, scripts/port_budgets.tcl |
| Static IR drop, partition | 0.4% | 0.17% VDD, 0.40% VSS | r25 (r14's layout) |
| Static IR drop, top | 2.1% | 1.87% VDD, 1.89% VSS | r25 (sign-off) |
| Static IR drop, both levels | 2.5% | 2.36% VDD (the top 2.20% to the pins of u_part5, the partition 0.17%), 2.29% VSS | r25, scripts/ir_split.py |
| Clock slew at TT | 60 ps | partition 32.4 ps; top 43.8 ps | r14, r25 (sign-off) |
| Port registers' clock, SS, TT, FF | within 5% of the period (44.4 ps) of the mean | 39.3, 36.0 and 35.8 ps | r25 (sign-off) |
| Data slew | 320 ps | partition passes; top 289.8 ps worst at SS, none over | r25 (sign-off) |
| Throughput | 1 beam sample per cycle | 1.0 | bench `test=workload` (r25 sign-off) |
| Latency at zero delay | at most 28 cycles | 25 cycles on every lane (23 before the mid-spine station) | bench `test=impulse`, `test=workload` in r25's sign-off run, scripts/lane_latency.py |
| Latency spread over 32 lanes | 0 | 0 | same |
| Mutants caught | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 18/20 | sign-off (r25) |
| Coverage | 90% lines and branches | pass at both levels; top 99.6% of lines, 98.8% of branches | sign-off (r25) |
| Partition size | about 27,000 cells (limit 81,000 synthesized) | 72,272 synthesized, 77,333 routed | r14 |
| Partition outline | at most 22,420 um2 | 22,416.5 um2 | r14 |
| Partition utilization | 53% in the final layout | 53.9% routed | r14 |
| SLVT share | at most 28% | partition 25.4%, top 7.9% | r25 |
| Partition power | | 78.4 mW on the workload | r14 |
| Scan chains | at most 1,500 flops, no chain across an instance | 48 partition chains of 1,055 to 1,056 flops; spine chains of 988 to 989 and 138 | r25, scripts/check_floorplan.py |
| Channels between partitions | at most 12 um | 2.2 um | r25, scripts/check_floorplan.py |
| DRC, LVS | clean | LVS and routing clean at both levels; DRC: partition's sample clean; top: M4.W.3 2,460 markers, every one on an SRAM supply pin (the command's, a `tool:` row; scripts/check_sram_markers.py), nothing else | r25 |
| Top power | | 648.4 mW on the workload | r25 (sign-off) |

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
| `runs/` | run table, run records, sign-off record, layout pictures |
| `views/` | committed hand-off views of both levels |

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
| `make ttd_part-final`, `make mesquite_ttd-gds` | a level through routing, its ECO stage and extraction, or to GDS; a stage reruns when the content of its inputs changes; every stage takes 8 threads but the top's detailed route and ECO, which take 14, and a run repeats exactly only at those counts |
| `make views`, `make handoff` | the hand-off views (LEF, Liberty at SS, TT and FF) copied to views/; GDS, LEF, Liberty, netlist, SPEF per corner and SDC by mode of both levels in build/handoff |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` at both levels and the project's own checks |
| `make own-checks`, `make own-checks-fault` | the project's own checks on the routed levels, and each of them on a bad input |
| `make bumps` | signoff/mesquite_ttd.bumps.toml, the top's supply sources for IR drop, from its routed grid |
| `make picture` | runs/layout_top.png, drawn from the routed DEFs of both levels, and runs/layout_part.png from the partition's GDS |
| `python3 scripts/read_views.py views/mesquite_ttd` | the views as chip top reads them: pins, supply, obstructions and timing arcs |
| `VIEW_CORNER=SS make -f flow/lib/block.mk BLOCK=mesquite_ttd run SCRIPT=scripts/clock_report.tcl` | the routed top's clock arrival by region and the derates' cost on its worst path |
| `python3 -m model.gen_cases` | writes tests/cases/ again |

The test command of CI is `scripts/run_tests.sh`.
