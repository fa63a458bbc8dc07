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

Not signed off. The partition `ttd_part` is signed off. The top's RTL
changed at commit 51d02b7: `pnt_ready` and the pointing port's reset now come
from one `clk` flop, so `pnt_ready` changes only after a rising edge of `clk`
(design review G1). Every top figure below is of r23c, whose layout has the
RTL before that change, so none of them stands for the current top. r25
(runs/r25_pnt_ready_reset.rst) builds both levels again with `make signoff
SIGNOFF_ARGS=--record`; the whole run takes longer than one session here,
and it goes on from its saved stages in the build folder. Until it ends, the
top is not laid out, signed off or checked at the current RTL. The clean
checkout run r24 of commit d6b8d30 ended at the top's detailed route, when
its build folder went with a replaced machine.

- `ttd_part`: `signoff run signoff/ttd_part.toml --record` gives SIGNOFF PASS
  on the routed layout of r14 (recorded at commit 58177a3, again at 36cf33c),
  and its whole run gives SIGNOFF PASS again on r20's and on r21's layouts,
  each built from an empty build folder and equal to r14's (r21's run started
  at commit f03dc59). Its release run gives SIGNOFF PASS (30 checks).
- `mesquite_ttd`: the last recorded run is on r23c (runs/r23_fixed_clock_wires.rst):
  r21b's routed top with its two long sample wires split by the ECO's split
  step, the clock tree's wires held FIXED through the route, and the database
  written before the extraction (commit 6a85253). `signoff run
  signoff/mesquite_ttd.toml --record` gives SIGNOFF OPEN (29 checks passed,
  started at 20:28 on commit 6a85253 with r23c's views in place). Setup and
  hold are met in both modes at SS, TT and FF, as are the slew limit (worst
  300 ps at SS against 320 ps), the port registers' clock window, routing,
  LVS, IR drop, the grid, the bench, equivalence and the gate-level runs.
  Open:
  - drc: M4.W.3, 2,460 markers on the M4 of the partitions' vias onto their
    SRAMs' supply pins. This row is the command's (a `tool:` row): the top's
    DRC draws the SRAMs inside the partition's GDS as nothing, while the
    partition's own run draws them as their LEF pins, and every such via lies
    within a pin (scripts/check_macro_vias.py, 1,104 vias, seen to fail on a
    via moved 48 nm off its pin). scripts/check_sram_markers.py stands in for
    the row: it fails on any M4.W.3 marker of the top's run that is not on
    an SRAM supply pin of a placed partition, and is seen to fail on a marker
    on the spine axis (`make own-checks-fault`). It was written after r23c,
    whose markers were counted but not placed, so on r23c M4.W.3 is not
    checked beyond the count; r25's top sign-off is the first it reads.
  - The slews took five attempts: r15's second full route, r20c's estimate of
    the ECO's own nets and r21's threshold swaps left 10, 3 and 2 pins over
    the limit; r22's split step mended them but opened two clock trunk nets;
    r23 held the clock wires FIXED, and r23b lost the router's patches to a
    database written after the extraction; r23c closes the row.
- Own checks on r23c (run one at a time by hand, beside or after the sign-off
  run; each is seen to fail with `make own-checks-fault`): flat timing of
  both routed levels and scripts/port_budgets.tcl on all eight instances
  pass in `func` and `shift` at SS and FF; scripts/check_floorplan.py passes
  on the top; scripts/ir_split.py finds 2.37% VDD and 2.29% VSS across both
  levels; every lane measures 25 cycles (scripts/lane_latency.py). The scan
  shift simulation passed through all 52 of the top's chains on r23b's final
  netlist (the same three split cells by the same names as r23c, and no swap
  in either); it was not run again on r23c's. The partition's checks stand
  from r21.
- CI runs at every landing: the model's tests, the cases regenerated equal,
  `signoff run --only lock,design,bench,coverage,mutants` at both levels,
  the partition's flow through placement with the floorplan check, `signoff
  run --early` at both levels and the four-state check.

The RTL is frozen at fa588d3, with three changes since: the configuration
bus's mid-spine station, the mid-spine station of the samples, partial
sums, update broadcast and resets (doc/specification.rst, RTL freeze), and
the pointing port's reset flop (51d02b7).

Figures of `ttd_part` are sign-off's on r14 (runs/signoff.csv, recorded at
commit 58177a3 and again at 36cf33c with equal figures); r20 and r21 equal
them. Figures of `mesquite_ttd` are sign-off's on r23c (runs/signoff.csv,
recorded in the run started at commit 6a85253 on r23c's layout) and the own
checks' on the same layout, all with the RTL before 51d02b7. The bench's
figures and the top's mutants and coverage were measured again on the RTL at
commit c65f6c2 (`signoff run --only lock,design,bench,coverage,mutants`,
r25's record) and came out the same.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk` at SS, setup | 0.888889 ns, WNS >= 0 | partition +21.0 ps; top +17.3 ps | r14, r23c (sign-off) |
| Hold, SS and FF | WNS >= 0 | partition +7.1 ps; top +1.2 ps | r14, r23c (sign-off) |
| Flat timing, both levels | WNS >= 0 | setup +17.3 ps at SS; hold +1.7 ps at SS, +1.2 ps at FF; met in both modes | r23c, scripts/flat_timing.tcl |
| Partition port budgets in all eight instances | inputs from -10 ps, outputs held 30 ps, 0.5 ns (func) and 3.0 ns (shift) | met in both modes at SS and FF; earliest input +4.5 ps at FF (u_part7, smp_in[0]); scan ports up to 2.77 ns in shift | r23c, scripts/port_budgets.tcl |
| Static IR drop, partition | 0.4% | 0.17% VDD, 0.40% VSS | r14 |
| Static IR drop, top | 2.1% | 1.87% VDD, 1.89% VSS | r23c (sign-off) |
| Static IR drop, both levels | 2.5% | 2.37% VDD (the top 2.20% to the pins of u_part5, the partition 0.17%), 2.29% VSS | r23c, r14, scripts/ir_split.py |
| Clock slew at TT | 60 ps | partition 32.4 ps; top 54.3 ps | r14, r23c (sign-off) |
| Port registers' clock, SS, TT, FF | within 5% of the period (44.4 ps) of the mean | 36.6, 38.8 and 41.2 ps | r23c (sign-off) |
| Data slew | 320 ps | partition passes; top 300 ps worst at SS, none over | r14, r23c (sign-off) |
| Throughput | 1 beam sample per cycle | 1.0 | bench `test=workload` (r23c sign-off) |
| Latency at zero delay | at most 28 cycles | 25 cycles on every lane (23 before the mid-spine station) | bench `test=impulse`, `test=workload` in r23c's sign-off run, scripts/lane_latency.py |
| Latency spread over 32 lanes | 0 | 0 | same |
| Mutants caught | 26 of 30, 14 of 20 | partition 29/30, 20/20; top 29/30, 18/20 | sign-off (r14, r21b) |
| Coverage | 90% lines and branches | pass at both levels | sign-off (r14, r21b) |
| Partition size | about 27,000 cells (limit 81,000 synthesized) | 72,272 synthesized, 77,333 routed | r14 |
| Partition outline | at most 22,420 um2 | 22,416.5 um2 | r14 |
| Partition utilization | 53% in the final layout | 53.9% routed | r14 |
| SLVT share | at most 28% | partition 25.4%, top 9.5% | r14, r23c |
| Partition power | | 78.4 mW on the workload | r14 |
| Scan chains | at most 1,500 flops, no chain across an instance | 48 partition chains of 1,055 to 1,056 flops; spine chains of 988 to 989 and 138 | r14, r21b, scripts/check_floorplan.py |
| Channels between partitions | at most 12 um | 2.2 um | r23c, scripts/check_floorplan.py |
| DRC, LVS | clean | LVS and routing clean at both levels; DRC: partition's sample clean; top: M4.W.3 2,460 markers on the partitions' SRAM vias (the command's, a `tool:` row), nothing else | r14, r23c |
| Top power | | 648.4 mW on the workload | r23c (sign-off) |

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
