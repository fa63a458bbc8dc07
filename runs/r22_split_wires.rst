r22: the top's two open slews, split on the routed wire
=======================================================

r21b left two repeater inputs on the samples' hop out of the south band over
the 320 ps slew limit (``u_smp_fanout/wire2928/A`` 336.4 ps and
``wire3327/A`` 321.5 ps at SS). Both sit at the end of wires that the ECO's
full route laid from the band into the spine, and no threshold swap that keeps
the wires could bring them under the limit. The probe below read the routed
wires of r21b's final database.

.. code-block:: text

   net8870  BUFx16f_SL at (77.5, 48.1) to wire2928/A at (131.3, 139.6)   M2 71.8 um, M3 105.9 um
   net3324  BUFx6f_SL  at (48.7, 49.1) to wire3327/A at (131.9, 153.6)   M4 98.3 um, M5 106.0 um

Both run east along the band's top edge and then north up the spine's west
side, as the floorplan forces them to. The detours are small (178 um routed
against 145 um between the pins, 206 against 187). The repeaters are simply
too far apart for the routed resistance.

Fix
---

Commit 43f7858 adds a ``split`` step to the top's ECO after the threshold
swaps. Each pin whose slew is still over the limit less 5% (304 ps) gets a
BUFx6f at half of its routed path from the driver, found on the decoded wire
itself. The new cell drives only that pin. Every other cell is locked while it
is legalized, only the nets of the new cells lose their wires, and the global
router routes them incrementally before the detailed router runs. The step
ends with the same swaps as before (port registers' clock, hold, setup), since
the detailed router takes on the whole block. The check step runs the split
only when the swaps leave a slew or load miss, and keeps the swaps' database
if the split's route leaves a violation or costs setup or hold.

How it was run
--------------

The step ran by hand on r21's ``eco_mend.odb`` (``ECO_STEP=split``, 8
threads), and the ECO stage's input hash was brought up to date so that the
full round was not run again. It found three pins over 304 ps and split three
nets.

.. code-block:: text

   eco: 3 pins over 304.0 ps (limit 320.00 ps less 5%)
   eco: u_spine/u_smp_fanout/net8870 split at (140.84, 60.38) of 177.7 um routed, by BUFx6f_ASAP7_75t_L ahead of u_spine/u_smp_fanout/wire2928/A
   eco: u_spine/u_smp_fanout/net3324 split at (139.79, 58.58) of 206.2 um routed, by BUFx6f_ASAP7_75t_L ahead of u_spine/u_smp_fanout/wire3327/A
   eco: u_spine/u_smp_fanout/net8874 split at (140.26, 66.60) of 182.4 um routed, by BUFx6f_ASAP7_75t_L ahead of u_spine/u_smp_fanout/wire2891/A

The detailed router started from the existing wires and took on every net of
the block. Its first pass ended with 261 violations (the full round's had
3,929), and its last with 0 after 1 h 42 min (587,343 um of wire against
587,352 um before). The extraction after the route read setup +19.3 ps, hold
-0.9 ps and no slew miss. The swaps then moved two more cells of the band's
clock chain to SLVT (port registers' worst offset 45.1 to 43.8 ps on the
flow's reading) and one scan register to its slower twin.

A first try with the drivers' own cells (two BUFx16f and a BUFx6f) was
stopped in the router's eighth iteration with 17 violations left, because the
partition's route of the release build had started beside it and the machine
ran out of free memory. The second try used BUFx6f for all three.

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
   * - r22, split and routed
     - +19.3
     - -0.9
     - 0
   * - r22, after the swaps
     - +12.5
     - +1.1
     - 0
   * - r22, final stage's extraction
     - +14.3
     - +0.4
     - 0

Sign-off of r22
---------------

``signoff run signoff/mesquite_ttd.toml --record`` was started at 12:05 on
commit 43f7858 with the top's views of r22 in place. It had not ended when
this landed, and its first groups show that r22 cannot stand:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 144 s
         fail SS: 2 of 20402 loaded nets have no or partial parasitics (unrouted or open?): clknet_trunk_4, clknet_trunkdown_2
   FAIL  electrical   13 of 14 items passed, 145 s
         fail pending/*: nothing fails under the pending row mesquite_ttd:electrical: remove the row
   PASS  slack        36 of 36 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 424 s

The slews are mended at sign-off too (the row fails only because nothing is
left under it). But the detailed router, which took on every net, left two of
the clock trunk's nets open. Both carry the trunk's non-default rule, and
both have wires in the database. The router reported no violation, and the
step's checks (router markers, the ECO's own timing) do not see an open net.
The committed views therefore stay r21b's, the electrical row stays in
signoff/pending, and r21b remains the best layout.

Commit 2f59157 makes the split step fail when the extraction after its route
leaves any driver partly unannotated (``report_parasitic_annotation``). On
r22's database that reads 2 (``clkbuf_trunk_4/Y`` and ``clkbuf_trunkdown_2/Y``),
and on r21b's swaps' database 0, so the check step now keeps the swaps'
database in such a case. The split itself still has to keep the trunk's wires
intact before it can close the row. The build folder holds r22's final
database, not r21b's.

Release build
-------------

A clean checkout (``git clone``, empty build folder) of 88bcb38 started
``make signoff`` at 07:37. Its partition reached a routed database with 0
violations at 09:15. It was stopped there so that the split's route could run
alone, since two detailed routes do not fit in the machine's 47 GB. It was
started again at 11:50 with the files of 43f7858 (``make signoff
SIGNOFF_ARGS=--record``). The partition's files are the same in both commits,
so the stages already built stand. This build will not end within this
session.
