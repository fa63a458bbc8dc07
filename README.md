# Mesquite-TTD

Mesquite-TTD is a 32-channel true-time-delay receive beamformer in ASAP7 at
1.125 GHz. It takes 6-bit I/Q samples of 32 subarray channels, one per clock,
delays each channel by an integer plus a fractional sample (cubic Farrow
interpolator), rotates it by a carrier phase, sums the channels and adds the
beam of the upstream chip of a panel cascade. Delay and phase slew between
pointing updates that arrive every 1,024 samples. The design is eight mirrored
hardened partitions (`ttd_part`, four channels and five SRAMs each) around a
flat spine, with the top level `mesquite_ttd`.

![Routed top level of r15: eight partitions with their macros on the outer edges, spine cells in the middle and the south band](runs/layout_top.png)

## Status

Not signed off. The partition `ttd_part` is signed off: its whole run of
`signoff run signoff/ttd_part.toml --record` gives SIGNOFF PASS on the routed
layout of r14 (rebuilt from an empty build folder at commit 58177a3, views
equal to the committed ones), run again at commit 36cf33c with the shift-mode
port budget of 3.0 ns, with the same figures, and again on r20's layout,
built from an empty build folder on a new machine and equal to r14's (started
at commit 88b637e; runs/r20_rebuild.rst); its release run (`signoff run
signoff/ttd_part.toml --release`) gives SIGNOFF PASS too (30 checks passed).
DRC, LVS, equivalence, crossings, gate-level runs and IR drop are included
(runs/r14_budgets_and_mid_station.rst, runs/r16_routed_clock_targets.rst,
runs/signoff.csv).

The top `mesquite_ttd` is not signed off. Its last recorded run is on r15
(flow of f31d4aa on r14's views): `signoff run signoff/mesquite_ttd.toml
--record` gives SIGNOFF FAIL (23 checks passed; runs/signoff.csv holds its
figures). r15's open items (signoff/pending, runs/r16_routed_clock_targets.rst):

- slack: setup -2.6 ps at SS on a partial sum from row 3 back to the band;
  hold -4.2 ps at SS on one scan input and -6.7 ps at FF on 30 pointing
  inputs;
- electrical: 10 repeater inputs on the samples hop north over the 320 ps
  slew limit at SS (worst 444 ps), left by the ECO's full route;
- clocks: port skew 51.4 ps at SS against 44.4 ps;
- drc: M4.W.3 and M5.W.3 on r15's clock trunk, whose wires had twice the
  minimum width, an even multiple that the kit's deck forbids. This was the
  design's fault; the flow gives the trunk three times the width from r17 on,
  and r17's DRC, run alone, passes M5.W.3 and has no M4.W.3 marker on the
  spine axis (runs/r19_mid_spine_station.rst);
- drc: M4.W.3 on the M4 of the partitions' vias onto their SRAMs' supply
  pins (2,622 markers in r11; 2,616 in r17, tried again with signoff 1.6d).
  This item is the command's (a `tool:` row): the top's DRC draws the SRAMs
  inside the partition's GDS as nothing, while the partition's own run draws
  them as their LEF pins, and every such via lies within a pin. The project's
  scripts/check_macro_vias.py stands in and passes on r14 (1,104 vias within
  the pins); it is seen to fail on a via moved 48 nm off its pin (`make
  own-checks-fault`);
- power, ir and levels did not run in r15's record: the partition's own
  sign-off run, started beside it, emptied the folder whose report the top
  reads. Run alone afterwards on the same layout (`--only
  power,ir,levels`), all three pass (IR 1.87% VDD, 1.89% VSS; with the
  partition's, scripts/ir_split.py finds 2.37% and 2.29% against 2.5%);
- flat timing of both routed levels repeats the slack items, and
  scripts/port_budgets.tcl finds one sample input of `u_part1` 12.4 ps before
  the partition's clock at FF against 10 ps.

Three attempts on the hops between the band and row 3 through the clock alone
did not close them (runs/r16_routed_clock_targets.rst): r15 balanced the clock
groups on global-route estimates, r16 and r17 aimed each group at its routed
arrival, and r18 fed the trunk above the band. Every routed top missed one of
the two hops of about 680 ps at SS (-2.6 ps after r15's ECO, -34.6 ps before
r16's, -29.8 ps before r17's and -13.5 ps after it), and two routes of the same
hop differed by as much as its slack. As the architecture provides when the
longest hop misses, the samples and the partial sums now pass a station at
mid-spine, with the update broadcast and the partitions' resets (commit
5763b2b): the latency is 25 cycles on every lane, and every hop is at most half
the spine. r19c, the top built with that station (flow of b72ac3e), passes
global route with 0 overflow, setup +29.2 ps on the cascade inputs and hold
-7.9 ps on 16 pointing inputs; on a fresh global route the hop from the band
to the station keeps +110.8 ps and the partial sums from row 3 +367.8 ps
(runs/r19_mid_spine_station.rst). r19c's build folder was lost with its
machine before its ECO ended. r20 builds both levels again from an empty
build folder with the files of commit 8f067a4 (runs/r20_rebuild.rst): the
routed top reads setup +16.7 ps, hold -26.2 ps and 13 slew misses on the
samples' path out of the band (worst 428 ps) before its ECO, and setup -25.0
ps, hold -36.7 ps and 38 slew misses on the same hops after it: the ECO's
repair read no parasitics for the nets that it created, so it split routed
wires with BUFx2 cells that the new route gave 100 to 150 um of wire. The
ECO now estimates those nets (commit b4a2d3d); its round on r20 was killed
by the kernel for lack of memory beside the partition's sign-off (r20b) and
started again alone (r20c): setup -7.9 ps, hold -25.5 ps and 3 slew misses
from the ECO's extraction, against -25.0 ps, -24.7 ps and 38 before the change. The top of r20
has no sign-off run.

r21 (runs/r21_hold_patch.rst) builds both levels again from an empty build
folder on another new machine (files of d3bf9f7; final stages and the top's
ECO from fe9f88e on). The partition equals r14's and r20's again (setup +21.0
ps, hold +7.1 ps, views byte-for-byte the committed ones), and its whole
sign-off run on r21 gives SIGNOFF PASS (30 checks passed, started at commit f03dc59,
without `--record`). The top routes
with 0 violations and reads setup +24.1 ps, hold -33.5 ps and 14 slew misses
(worst 419 ps, again on the samples' path out of the band) before its ECO.
The ECO's hold repair (`repair_timing -hold`) stops with RSZ-0064 and no
buffer on such a top, so the ECO now gives each endpoint still under the
margin one delay cell of its own (commit fe9f88e; 52 endpoints to +4.1 ps on
the ECO's estimate). A patch round that routed again only the 1,025 nets
that the repairs touched failed as in r08 and r16 (860,827 violations after
the router's first pass, then checkConnectivity on 1,463 nets), and was
taken out (commit 8bada8d). The full round with the new hold step did not
run in this session, so r21 has no final top and no top sign-off.

Own checks on r14 and r15 (`make own-checks`; each seen to fail with
`make own-checks-fault`): the floorplan, scan, SLVT and utilization checks
pass at both levels, the latency was 23 cycles on all 32 lanes (25 since the
mid-spine station, by the bench at 5763b2b), the scan
shift simulation passes through all six chains of the partition's final
netlist and all 52 of the top's, and check_macro_vias passes; flat timing and
port_budgets.tcl fail as listed above. CI runs at every landing: the model's
tests, the cases regenerated equal, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow
through placement with the floorplan check, `signoff run --early` at both
levels and the four-state check.

The RTL is frozen at fa588d3, with two changes since: the configuration bus's
mid-spine station, and the mid-spine station of the samples, partial sums,
update broadcast and resets (doc/specification.rst, RTL freeze).

Figures of `ttd_part` are sign-off's on r14 (runs/signoff.csv, recorded at
commit 58177a3 and again at 36cf33c with equal figures); figures of
`mesquite_ttd` are sign-off's on r15 (runs/signoff.csv, recorded at commit
6dcd275 on the layout built from f31d4aa's flow) where the table names r15.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk` at SS, setup | 0.888889 ns, WNS >= 0 | partition +21.0 ps; top -2.6 ps on 1 endpoint | r14, r15 (sign-off) |
| Hold, SS and FF | WNS >= 0 | partition +7.1 ps; top -4.2 ps at SS on 1 endpoint, -6.7 ps at FF on 30 | r14, r15 (sign-off) |
| Flat timing, both levels | WNS >= 0 | setup -2.6 ps at SS; hold -4.2 ps at SS, -6.7 ps at FF, in both modes | r15, scripts/flat_timing.tcl |
| Partition port budgets in all eight instances | inputs from -10 ps, outputs held 30 ps, 0.5 ns (func) and 3.0 ns (shift) | earliest input -12.4 ps at FF (one pin); scan ports up to 2.82 ns in shift; the rest met | r15, scripts/port_budgets.tcl |
| Static IR drop, partition | 0.4% | 0.17% VDD, 0.40% VSS | r14 |
| Static IR drop, top | 2.1% | 1.87% VDD, 1.89% VSS | r15 (`--only power,ir,levels`, after the record) |
| Static IR drop, both levels | 2.5% | 2.37% VDD (the top 2.20% to the pins of u_part5, the partition 0.17%), 2.29% VSS | r15, r14, scripts/ir_split.py |
| Clock slew at TT | 60 ps | partition 32.4 ps | r14 |
| Data slew | 320 ps | partition passes; top 444 ps on 10 pins | r14, r15 |
| Throughput | 1 beam sample per cycle | 1.0 | bench `test=workload` |
| Latency at zero delay | at most 28 cycles | 25 cycles on every lane (23 before the mid-spine station) | bench `test=impulse`, `test=workload` at 5763b2b, scripts/lane_latency.py |
| Latency spread over 32 lanes | 0 | 0 | same |
| Mutants caught | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 18/20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | pass at both levels | `signoff --only coverage` |
| Partition size | about 27,000 cells (limit 81,000 synthesized) | 72,272 synthesized, 77,333 routed | r14 |
| Partition outline | at most 22,420 um2 | 22,416.5 um2 | r14 |
| Partition utilization | 53% in the final layout | 53.9% routed | r14 |
| SLVT share | at most 28% | partition 25.4%, top 9.6% | r14, r15 |
| Partition power | | 78.4 mW on the workload | r14 |
| Scan chains | at most 1,500 flops, no chain across an instance | 48 partition chains of 1,055 to 1,056 flops; spine chains of 819 to 820 and 138 | r14, r15 |
| Channels between partitions | at most 12 um | 2.2 um | r15, scripts/check_floorplan.py |
| DRC, LVS | clean | LVS clean at both levels; DRC: partition's sample clean; top: M4.W.3 2,640 and M5.W.3 2 markers, those on the spine axis on the clock trunk (r11, before the trunk: 2,622 M4.W.3 on the partitions' SRAM vias) | r14, r15 |
| Top power | | 643 mW on the workload | r15 (`--only power,ir,levels`) |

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
| `make ttd_part-final`, `make mesquite_ttd-gds` | a level through routing, its ECO stage and extraction, or to GDS; a stage reruns when the content of its inputs changes |
| `make views`, `make handoff` | the hand-off views (LEF, Liberty at SS, TT and FF) copied to views/; GDS, LEF, Liberty, netlist, SPEF per corner and SDC by mode of both levels in build/handoff |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` at both levels and the project's own checks |
| `make own-checks`, `make own-checks-fault` | the project's own checks on the routed levels, and each of them on a bad input |
| `make bumps` | signoff/mesquite_ttd.bumps.toml, the top's supply sources for IR drop, from its routed grid |
| `make picture` | runs/layout_top.png, drawn from the routed DEFs of both levels, and runs/layout_part.png from the partition's GDS |
| `python3 scripts/read_views.py views/mesquite_ttd` | the views as chip top reads them: pins, supply, obstructions and timing arcs |
| `VIEW_CORNER=SS make -f flow/lib/block.mk BLOCK=mesquite_ttd run SCRIPT=scripts/clock_report.tcl` | the routed top's clock arrival by region and the derates' cost on its worst path |
| `python3 -m model.gen_cases` | writes tests/cases/ again |

The test command of CI is `scripts/run_tests.sh`.
