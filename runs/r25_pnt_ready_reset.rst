r25: both levels built again for pnt_ready's reset
==================================================

``pnt_ready`` was ``queue_free && rst_n`` in rtl/pnt_ctrl.sv, where that
``rst_n`` is the core reset synchronizer's output, which clears without a
clock. When the top's ``rst_n`` fell 300 ps after a ``clk`` edge,
``pnt_ready`` fell about 590 ps before the next edge, on a path from the
``rst_n`` pin through the synchronizer's clear that neither the views nor the
output budget of ``pnt_ready`` describe (design review G1).

Since commit 51d02b7 a flop takes the synchronized reset (``port_live``), and
it alone is the port's reset: it empties slot Q and gates ``pnt_ready``. Ready
now falls at the first ``clk`` edge after ``rst_n`` falls and rises at the
third after ``rst_n`` rises, one cycle after the core's release, as
doc/interface.rst (Resets of one domain) states. The reference model, the
cases and the top testbench follow (commits b0411f7 and c65f6c2).

The other outputs
-----------------

Yosys elaborated the top's RTL (``read_slang`` with the partition and the
SRAMs as black boxes, ``proc``, ``flatten``) and listed the wires of every
top output's combinational input cone, stopping at every flop and at the
partitions. Before the change the only reset wire in any cone was
``u_spine.u_core_reset.sync_rst_n``, in that of ``pnt_ready``; after it no
reset wire is in any cone (``ring_out_*``, ``beam_out_*``, ``pnt_ready``,
``scan_out`` read).

.. code-block:: text

   select -list o:* %ci*:-$dff,$adff,$sdff,$dffe,$adffe,$sdffe,$aldff,$dffsr,ttd_part,... w:*rst_n* %i
   before:  mesquite_ttd/u_spine.u_core_reset.sync_rst_n
   after:   (none)

The testbench
-------------

``top:reset_core`` now drops ``rst_n`` 300 ps after a rising edge of ``clk``
while ``pnt_ready`` is high and releases it in mid-cycle. On the RTL before
51d02b7 it fails:

.. code-block:: text

   ERROR at 4348.758 ns: pnt_ready changed at 4347.948 ns, 0 ps after rst_n fell and before the next rising edge of clk at 4348.536 ns
   ERROR at 4358.526 ns: pnt_ready is 1 after rising edge 2 of clk after rst_n rose; it must rise at the third
   ERROR at 99.900 ns: pnt_ready is high in the first cycle after a core reset (cycle 0)
   14 errors, 4 of them beam or pnt_ready mismatches
   BENCH FAIL

On the new RTL all ten top cases print ``BENCH PASS``. ``signoff run
signoff/mesquite_ttd.toml --only lock,design,bench,coverage,mutants`` (at
commit c65f6c2, output in a folder of its own): lock, design and bench pass,
coverage 99.55% of lines and 98.77% of branches, mutants 29 of 30 and 18 of
20 of the control logic (2 more proved to change no output); the three
survivors are the partition buffer's, listed in doc/verification.rst.

What the new checks leave out:

* the case in which ``rst_n`` falls so late in a cycle that ``pnt_ready``
  falls at the second edge cannot happen in a zero-delay simulation and is
  not tested;
* the edge check compares event times exactly, which holds for the RTL and
  for sign-off's zero-delay netlist runs but not for a simulation with delays;
* the exact edges are checked in ``top:reset_core`` alone, while the rule for
  the first and second cycles after a release runs in every top case;
* the port's extra reset cycle is modelled in the top model (model/top.py),
  not in the pointing unit's model, whose own tests take an update at
  timebase 0.

The M4.W.3 check
----------------

scripts/check_sram_markers.py reads the top's sign-off DRC markers
(build/signoff/mesquite_ttd/drc/violations.txt) and fails on any M4.W.3
marker that lies on no M4 supply pin of an SRAM of a placed partition. It was
tried on r25's floorplan databases before any DRC run existed: 400 markers
made from the partition grid's via M4 onto the SRAM pins, placed in all eight
partitions, pass; tests/cases/checks/m4_marker_spine.txt (one marker on the
spine axis), a short line and a missing file each fail:

.. code-block:: text

   check_sram_markers: PASS, all 400 M4.W.3 markers lie on SRAM supply pins (2064 SRAM supply pins in the top, 1 markers of other rules not read)
   FAIL M4.W.3 marker at (149.854, 300.000, 149.926, 300.144) is on no SRAM supply pin
   check_sram_markers: FAIL, line 402 of ... is not 'RULE x0 y0 x1 y1': 'M4.W.3 1 2 3'
   check_sram_markers: FAIL, cannot read the DRC markers: [Errno 2] No such file or directory

The run
-------

The machine was replaced again, with an empty build folder. r25 is ``make
signoff SIGNOFF_ARGS=--record`` in the main checkout, started when the
partition's stages ended. The partition was built first by ``make
ttd_part-views ttd_part-gds`` (8 threads, from 15:41 UTC). Beside it the top's
stages to global route were run by ``make -f flow/lib/block.mk
BLOCK=mesquite_ttd grt``, on the committed partition views copied by hand into
build/ttd_part/views; the partition's own views stage then writes them again.
The top's detailed route and ECO take 14 threads (commit bf60ddb), since they
run alone.

The partition took 2 h on this machine (15:41 to 17:40): synthesis 3 min,
floorplan to global route 10 min, route stage 50 min (47 min of detailed
route, 23.8 GB at its peak), ECO 55 min (105 cells added, resized or moved,
77,509 nets routed again), final stage, GDS and the three views 5 min. It came
out as r14's, r20's, r21's and r24's: final setup +21.0 ps, hold +7.1 ps,
77,333 cells, 25.4% SLVT, port register offset 8.9 ps at SS and 5.0 ps at FF.
Its LEF and three timing views are byte for byte the committed ones (``cmp``),
so make kept the top's stages that had been built on the copies, and the top's
detailed route started at 17:40.

.. list-table::
   :header-rows: 1

   * - Stage (flow's estimate)
     - r24
     - r25
   * - partition, global route
     - setup -0.0 ps, hold +8.0 ps, 77,228 cells
     - setup -0.0 ps, hold +8.0 ps, 77,228 cells
   * - top, placement
     - setup +7.7 ps, hold -180.0 ps on 388 endpoints, 15,790 cells
     - setup +108.5 ps, hold -180.0 ps on 388 endpoints, 15,720 cells
   * - top, clock tree
     - setup +2.1 ps, hold -32.0 ps on 26 endpoints, 19,183 cells
     - setup -0.4 ps on 1 endpoint, hold -10.4 ps on 77 endpoints, 19,411
       cells
   * - top, global route
     - setup +29.5 ps, hold -5.1 ps on 14 endpoints, 19,156 cells, 9.4% SLVT
     - setup +23.7 ps, hold -24.4 ps on 15 endpoints, 19,261 cells, 7.9%
       SLVT, 0 overflow

The top's detailed route on 14 threads took 38 min (17:41 to 18:19; r24's
on 8 threads took 2 h 7 min), 25.6 GB at its peak, and ended in its 60th
iteration with 0 violations and 583,097 um of wire (r24: 582,704 um). The
ECO's check step read it at setup +18.3 ps, hold -31.5 ps and 21 slew or
load misses (the worst 328.9 ps against 320 ps), so the full round ran: 55
hold cells by endpoint, 618 cells added, resized or moved, 19,328 nets
routed again.

The ECO stage took 1 h 6 min (18:20 to 19:26). The full round's route took
41 min (28.3 GB at its peak) and came out at setup -23.9 ps, hold -1.3 ps and
one slew miss. The threshold swaps then took the port registers' clock from
50.9 ps to 39.3 ps off the mean (four band delay cells to SLVT), mended 11
setup endpoints and one hold endpoint, and left one slew miss, which the split
step mended with repeaters on three long sample wires (6 nets routed again,
0 violations). The final stage, GDS and views followed by 19:29.

.. code-block:: text

   eco: eco_round1 routed: setup -23.9 ps, hold -1.3 ps, 1 slew or load misses
   eco: 554 port registers, worst offset 39.3 ps at u_spine/u_pnt_ctrl/queue_free$_SDFF_PN1_/CLK
   eco: eco_mend routed: setup 5.0 ps, hold 0.5 ps, 1 slew or load misses
   eco: 3 pins over 304.0 ps (limit 320.00 ps less 5%)
   eco: eco_split routed: setup 8.5 ps, hold 1.6 ps, 0 slew or load misses

Final stage: setup +8.5 ps, hold +1.6 ps, 19,528 cells, 7.9% SLVT. The top's
LEF came out byte for byte the committed one; its three Liberty views are new
and are committed (``pnt_ready``: clock-to-output from ``clk`` only, 860.9 ps
at SS, 651.9 ps at TT, 531.4 ps at FF; r23c's views gave 910.9, 714.5 and
603.2 ps). The whole top, from the partition's end to its views, took 1 h 49
min.

Sign-off
--------

The partition's run (started at commit 54c5477) gives SIGNOFF PASS with 29
checks. The top's (started at 3a0f059, after its new views were committed)
gives SIGNOFF OPEN with 29 checks passed and the M4.W.3 row open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 60 s
   PASS  slack        36 of 36 items passed, 61 s
   PASS  clocks       16 of 16 items passed, 184 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  routing      6 of 6 items passed, 908 s
   PASS  lvs          7 of 7 items passed, 931 s
   OPEN  drc          3 of 4 items passed, 2249 s
           fail rule/M4.W.3: 2460 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN mesquite_ttd (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r23c (RTL before 51d02b7)
     - r25
   * - setup slack
     - +17.3 ps
     - +5.9 ps
   * - hold slack
     - +1.2 ps
     - +1.6 ps
   * - worst data slew at SS
     - 300 ps
     - 289.8 ps
   * - clock slew at TT
     - 54.3 ps
     - 43.8 ps
   * - port registers' clock at SS, TT, FF
     - 36.6, 38.8, 41.2 ps
     - 39.3, 36.0, 35.8 ps
   * - IR drop, VDD and VSS
     - 1.87%, 1.89%
     - 1.87%, 1.89%
   * - power on the workload
     - 648.4 mW
     - 648.4 mW
   * - wire
     - 587,344 um
     - 581,650 um
   * - M4.W.3 markers
     - 2,460 (count only)
     - 2,460, every one on an SRAM supply pin

The own checks ran after both sign-off runs inside ``make signoff``:

.. code-block:: text

   check_floorplan ttd_part: PASS
   channels between partitions: widest 2.17 um (limit 12 um) in 2 columns
   check_floorplan mesquite_ttd: PASS
   check_macro_vias: PASS, 1104 vias onto the SRAMs' M4 supply pins lie within the pins
   check_sram_markers: PASS, all 2460 M4.W.3 markers lie on SRAM supply pins (2064 SRAM supply pins in the top, 846394 markers of other rules not read)
   VDD: partition 0.167%, top 1.865% (2.197% at the pins of u_part5), 2.364% in all (limit 2.5%)
   VSS: partition 0.399%, top 1.895% (1.890% at the pins of u_part6), 2.289% in all (limit 2.5%)
   run.test=workload.log: all 32 lanes at 25 cycles (limit 28)
   scan_shift ttd_part: PASS, 6 chains shift

Flat timing of both routed levels (``make flat-timing``, run by hand beside
the own checks, all four runs PASS):

.. code-block:: text

   flat func SS setup: worst 5.9 ps, total 0.0 ps over 0 endpoints, from smp_in[12] to u_spine/u_smp_fanout/band_samples[12]$_DFF_P_/D
   flat func SS hold: worst 16.4 ps, total 0.0 ps over 0 endpoints
   flat func FF hold: worst 1.6 ps, total 0.0 ps over 0 endpoints
   port_budgets func FF: 1440 ports of 8 copies, 16 unused inside, 0 untimed, against -10 / 500 ps in, 30 / 500 ps out, PASS
   port_budgets shift FF: 1536 ports of 8 copies, 16 unused inside, 0 untimed, against -10 / 3000 ps in, 30 / 3000 ps out, PASS

The earliest partition input is -0.7 ps at FF (u_part7, ``smp_in[27]``)
against the partition's -10 ps; scan ports take up to 2.72 ns in shift.

The top's scan shift simulation took 50 minutes (``scan_shift mesquite_ttd:
PASS, 52 chains shift``). Not run on r25: ``make own-checks-fault``, whose
checks were seen to fail on earlier layouts. The
M4.W.3 marker check was run on r25's final databases with
tests/cases/checks/m4_marker_spine.txt and failed on it, as it must.

``make signoff SIGNOFF_ARGS=--record`` ended with exit status 0 at 21:36,
its own checks' flat timing passing again as in the run by hand.
