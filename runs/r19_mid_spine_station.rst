r19: the mid-spine station of the samples and partial sums
==========================================================

r15 to r18 (runs/r16_routed_clock_targets.rst) tried three ways of sharing the
two hops between the south band and row 3's station (the samples north and the
partial sums back, about 680 ps each of the 889 ps cycle) by the clock alone:
balance on global-route estimates (r15), aim each clock group at its routed
arrival (r16, r17), and feed the trunk above the band (r18). Every routed top
missed one of the two hops at SS: -2.6 ps on a partial sum after r15's ECO,
-34.6 ps before r16's, -29.8 ps before r17's and -13.5 ps on the samples after
it, and two routes of the same hop differed by as much as its slack. The
architecture gives every row the same extra station when the longest hop
misses. Every figure below is at SS unless it names FF.

The change (commit 5763b2b)
---------------------------

- ``smp_fanout``: all 384 sample bits stop in ``mid_samples`` halfway up the
  spine, after the reorder to partition order; S1 at each row follows.
- ``beam_sum``: each row sum stops in ``mid_row_i`` and ``mid_row_q`` before
  it lands in the band.
- ``part_bus``: the update broadcast (``mid_pt_*``) and the partitions' reset
  copies (``mid_rst_n``) pass the same station, so that each partition sees its
  samples, its updates and its reset release one cycle later together. Without
  them (the first try of the change) eight of the top bench's 14 runs
  mismatched the model on the beam, since the partitions switched delay one
  sample early.
- The latency ``L`` goes from 23 to 25 cycles on every lane (``LATENCY`` of
  ``beam_sum`` and ``ttd_spine``, ``SPINE_IN`` 3 and ``SPINE_OUT`` 6 in the
  model, the cases regenerated). The partitions leave reset four cycles after
  the spine, not three; the configuration window stays closed for the first 16.

Run on that commit:

.. code-block:: text

   signoff run signoff/mesquite_ttd.toml --only lock,design,bench,coverage,mutants
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 642 s   (29 of 30, 18 of 20, as before)
   figures: bench_latency_cycles=25 bench_latency_spread_cycles=0 bench_beam_per_cycle=1

scripts/lane_latency.py reads 25 cycles on all 32 lanes in ``test=workload``
and in ``test=impulse``; scripts/four_state.sh passes at both levels and fails
on its fault. The partition is not changed: flow/ttd_part/config.mk now names
only the partition's own modules, and the partition's synthesis from them gave
a netlist byte-identical to r14's (design review F5), so r14's partition and its
views stand. The partition's views written again from r14's database (by a
worktree whose view script had a new date) are byte-identical to the committed
ones.

Three tries at the clock-tree stage
-----------------------------------

All three start from the same synthesis (9,945 cells) and the flow of the
commits named.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - What the clock-tree and global-route stages gave
   * - r19
     - the 692 mid-spine registers placed at one spot of the axis (359.1 um)
     - the placed top routed globally without overflow, but the global route
       of the clock-tree stage stopped with congestion (GRT-0116)
   * - r19b
     - the registers spread along 60 um of the axis
     - clean global route; setup +30.3 ps (cascade inputs), hold -7.3 ps on
       66 endpoints; but the gated clock branches stood 30 to 67 ps after the
       spine's mean (expected routed), the pointing queue among them, and the
       stage's port register skew read 50.9 ps
   * - r19c
     - every clock gate hangs from its region's source on the trunk through a
       feed buffer beside the region's root and a chain of its own; the
       stage ends on a whole new global route
     - the incremental route after the repairs stopped with congestion twice
       (before the feed buffer and after it), where the stage's first route had
       ended clean; with the new last route: 0 overflow, setup +29.2 ps
       (cascade inputs), hold -7.9 ps on 16 endpoints, 19,079 cells

r19b's route was started as a fallback and stopped at its first pass when
r19c passed global route. r19c's clock groups, as the tree stage expects them
routed (its estimate plus r15's measured correction), against the spine's
mean:

.. code-block:: text

   band     +4.5    row0 +6.6   row1 +2.4   row2 -2.3   row3 -6.1
   gates    -8.0 to +11.9 (13 gates)
   partitions' registers within 10 ps of their targets at SS (FF up to 21 ps)

All groups stand level now (every lead is 0): with the station no hop needs
the clock's help. The hops on a fresh global route of r19c's global-route
database (worst setup slack per pair of regions; the station is in row 1's
region):

.. code-block:: text

   band -> mid-spine (samples, configuration)   +110.8
   mid-spine -> row 0 / row 2 / row 3           +355.0 / +442.2 / +281.9
   row 3 -> mid-spine (partial sums)            +367.8
   mid-spine -> band (configuration answers)    +389.0
   worst path of the top                         +31.3 (cascade inputs); +97.3 without the clock derates

r17's worst hop at the same stage was the partial sums from row 3 at +31.9 ps
before routing and -29.8 ps routed.

r17's DRC, tried again
----------------------

r17's final database (flow of 39ebb0a, trunk at three times the minimum width)
was streamed to GDS and its DRC run alone (``signoff run
signoff/mesquite_ttd.toml --only drc``, 6 jobs, 2 h 20 min):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 8372 s
           fail rule/M4.W.3: 2616 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (288.60, 293.66) in mesquite_ttd, ... [open: tool: ...]

M5.W.3 passes, and of the M4.W.3 marker shapes in the deck's 456 windows
every one lies at x below 20 um or above 280 um, over the west and east
partitions' SRAMs, none on the spine axis (x about 150 um), where r15 had 30.
The trunk's fault (design review F1) is gone; the partitions' SRAM vias stay
the `tool:` row, with the same reading as r11's.

Routing and after
-----------------

r19c is routed from its global-route database with the flow of b72ac3e.
