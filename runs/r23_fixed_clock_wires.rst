r23: the split step with the clock tree's wires held FIXED
==========================================================

r22 (runs/r22_split_wires.rst) mended the top's two open slews, but its
detailed route left two clock trunk nets open. r23 finds the cause, keeps the
router away from the clock tree's wires, and runs the split step again on the
same database (r21's swaps' database, r21b).

Cause
-----

A probe decoded both trunk nets in r21b's database and in r22's, and joined
their wire points by position:

.. code-block:: text

   r21b clknet_trunk_4      M2 0.9 um, M3 1.8, M4 47.4, M5 90.4   1 connected piece, 6 pins
   r22  clknet_trunk_4      M2 4.8 um, M3 3.6, M4 33.2, M5 2.5, M6 7.2   4 pieces
   r22  clknet_trunkdown_2  2 pieces

In r22 the router had taken up the trunk's 88 um run on M5 from
``clkbuf_trunk_4`` north to ``clkbuf_trunk_5`` and not laid it again. The
router's database reader (OpenROAD's TritonRoute, ``io::Parser``, read in its
source) takes a wire's width from the layer and ignores the wire's
non-default rule, so it saw the trunk's wires, which are three times the
width, as default wires of a net whose rule wants more. The same reader marks
a net whose wire type is FIXED as fixed, and the router then neither rips
that net up nor writes it again; with any fixed net present, no iteration
rips up every net.

Fix
---

Commit de6b7c9: before its detailed route, the split step writes the wire of
each of the 585 clock nets again as FIXED, and after the route as ROUTED
(``set_wire_type`` in flow/lib/routed_wire.tcl). The wire is decoded and
encoded again in the same order, so its data stay word for word the same
apart from the type bits; on r21b's database all 585 nets came back equal.
The step compares every clock net's words before and after the route and
fails if any differ; fed a trunk net whose wire was taken away, that check
named it (``clknet_trunk_4``).

Commit f0d0f47: a further fault, found by sign-off's ``lvs`` on r23 (below):
the router wrote ``net6649`` as one M2 path running to x = 50.730 um and then
3 nm on with no extension. The database draws the first step's default
extension, to 50.739 um, while the DEF's single path has no extension at its
middle point, so the GDS streamed from the DEF ended at 50.733 um. After
every detailed route the top's ECO now writes such a last step as a branch
from the middle point (``split_short_ends``), which keeps the database's
shapes and makes the DEF draw them too. On r23's database it rewrote
``net6649`` and no other net.

How it was run
--------------

The split step ran by hand on r21b's ``eco_mend.odb`` (``ECO_STEP=split``, 8
threads, commit de6b7c9), from 16:29 to 17:22, beside the release build's
stages that do not route. It split the same three nets as r22, at the same
points. The router read 585 FIXED clock nets:

.. code-block:: text

   0th iteration   101 violations at the end of the pass (121 after it), 26 min 24 s
   1st iteration   2 violations, 21 min 6 s
   last iteration  0 violations
   total wire      587,344 um (r21b: 587,352 um)

Every clock net's wire came back word for word, the extraction after the
route left no driver partly unannotated, and the swaps that follow found
nothing to do:

.. code-block:: text

   eco: eco_split routed: setup 16.0 ps, hold 1.2 ps, 0 slew or load misses
   eco: 554 port registers, worst offset 41.2 ps at u_spine/u_pnt_ctrl/queue_free$_SDFF_PN1_/CLK

r23's sign-off run (``--record``, started 17:26) passed every group up to
``ir``, electrical and parasitics among them, but failed ``lvs`` on
``net6649`` (``fail gds/wires: 1 wires, vias or pins of the database are
missing from the GDS: on M2 at 50.736 1.737 um``) and ``rebuilt`` (the
committed views were still r21b's). It was stopped before its DRC.

r23b is r23's database with ``split_short_ends`` applied by the same
procedure after the fact (the step now applies it before its fillers and
swaps, which do not touch wires), then the final stage, GDS and views (the
top's LEF is unchanged, its Liberty views are new).

.. list-table::
   :header-rows: 1

   * - Top, flow's figures
     - Setup (ps)
     - Hold (ps)
     - Slews over 320 ps
   * - r21b, after the swaps
     - +16.0
     - +1.2
     - 2 (336.4, 321.5)
   * - r23, split and routed, after the swaps
     - +16.0
     - +1.2
     - 0
   * - r23b, final stage's extraction
     - +16.0
     - +1.2
     - 0

Sign-off of r23b
----------------

``signoff run signoff/mesquite_ttd.toml --record``, started at 18:06 on
commit f0d0f47 with r23b's views in place, passed 26 groups (electrical,
parasitics, slack, clocks, lvs and ir among them) and failed ``routing``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 114 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 1763 s
   PASS  ir           2 of 2 items passed, 2198 s
   FAIL  routing      5 of 17 items passed, 2543 s
         fail rules/Min_Area/M2: 14849 ...  (M3 1195, M4 1452, M5 448, M6 65)
         fail rules/Corner_Spacing/M3: 660 ...  (M2 90, M4 389, M5 12)

It was stopped in its DRC, so nothing was recorded. r21b's run had passed
``routing`` (6 of 6).

A probe counted the patch rectangles (the router's minimum-area patches) in
the wires: 25,160 in r21b's swaps' database and none in r23's split
database, in every one of its 20,399 routed nets, the clock nets included,
whose words the step had found unchanged right after the route. A second
probe read r21b's database, counted 25,160, ran OpenROAD's
``extract_parasitics`` and counted 0: the extraction orders each wire again
and leaves the patches out. The split step had written its database after the
extraction and the swaps that read it (so had r22's), where the full round
and the mend step write theirs before any extraction.

Commit 6a85253 therefore writes no database after its extraction: the split
step ends with its routed database as written before the extraction
(``eco_split_route.odb``), and a step of its own, ``split_swaps``, reads it
with its SPEF and runs the swaps, as the mend step does on the full round.
The check step copies ``route.odb`` when nothing misses, where it wrote its
extracted session before.

The project's own checks on r23b (run by hand, one at a time): flat timing
of both routed levels passes in ``func`` and ``shift`` at SS and FF, with
scripts/port_budgets.tcl passing on all eight instances in each, and
scripts/check_floorplan.py passes on the top.

r23c
----

r23c runs the split step and ``split_swaps`` of commit 6a85253 by hand on
r21b's swaps' database (started 19:26), then the final stage, GDS, views and
the top's whole sign-off run with ``--record``. Its split route ended with 0
violations at 20:19, and ``split_short_ends`` found no short last step in its
database as routed: ``net6649``'s single path of r23 was made by the
extraction's ordering of the wire too, and the routed wire has it as
separate paths.

Sign-off of r23c
~~~~~~~~~~~~~~~~

The split step and ``split_swaps`` ended at 20:23 and 20:25 (setup +16.0 ps,
hold +1.2 ps, no slew or load miss, no cell swapped). The final stage read
setup +16.0 ps and hold +1.2 ps. ``signoff run signoff/mesquite_ttd.toml
--record``, started at 20:28 on commit 6a85253 with r23c's views in place and
without the electrical row in signoff/pending, ended at 21:46:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 116 s
         slew/func/SS: 0 pins over; worst u_spine/u_smp_fanout/wire4740/A 0.3 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 118 s
   PASS  routing      6 of 6 items passed, 1694 s
   PASS  lvs          7 of 7 items passed, 1782 s
   PASS  ir           2 of 2 items passed, 2176 s
   OPEN  drc          3 of 4 items passed, 4658 s
         fail rule/M4.W.3: 2460 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN mesquite_ttd (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

Recorded figures (runs/signoff.csv): setup +17.3 ps, hold +1.2 ps, 648.4 mW,
587,343 um of wire. The port registers' clock lies within 36.6, 38.8 and
41.2 ps of the mean at SS, TT and FF (window 44.4 ps), the clock slew at TT
is 54.3 ps, and the static drop 1.87% on VDD and 1.89% on VSS. The electrical
row is out of signoff/pending; the M4.W.3 row, the command's, is the only one
left.

Own checks on r23c, by hand: scripts/ir_split.py (2.369% VDD, 2.289% VSS
across both levels, PASS) and scripts/lane_latency.py (all 32 lanes at 25
cycles, PASS) on the run's reports; flat timing of both routed levels passes
in ``func`` and ``shift`` at SS and FF, with scripts/port_budgets.tcl passing
on all eight instances in each; scripts/check_floorplan.py passes on the
top. The scan shift simulation passed through all 52 of the top's chains on
r23b's final netlist and was not run again on r23c's.
