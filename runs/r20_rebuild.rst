r20: both levels built again from committed files
=================================================

The machine that held r19c's build folder was replaced before r19c's ECO
round ended, and the folder went with it. r20 builds both levels again from
an empty build folder with the files of commit 8f067a4 (the flow of b72ac3e;
the later commits changed comments and documents only), at 8 threads.

How it was run
--------------

- The top was started at once on the partition's committed views
  (views/ttd_part/), which equal the views rebuilt from r14's layout
  (runs/r14_budgets_and_mid_station.rst), with ``make -f flow/lib/block.mk
  BLOCK=mesquite_ttd final``. The partition was built beside it in a work
  tree of its own (``make ttd_part-views ttd_part-gds``), so that its new
  views could not change the files that the top's stages were reading.
- The partition's ECO route and the top's ECO route ran at the same time and
  needed about 25 GB each of the machine's 47 GB. The kernel stopped the
  partition's (``Out of memory: Killed process ... openroad.bin ...
  anon-rss:24848328kB``) in its first iteration; it was started again from
  its saved routed database once the top's route had ended. Two detailed
  routes must not run side by side on this machine.

This machine ran the stages in about a third of the earlier time: the top
from synthesis to the end of detailed route in 65 minutes, its detailed
route in 51 minutes, the partition to its routed
database in 57 minutes.

The top (``mesquite_ttd``)
--------------------------

The same flow gave figures close to r19c's but not equal to them (the
machine and the partition's views are the only inputs that changed, and the
views are the same files), so r20 is a run of its own:

.. list-table::
   :header-rows: 1

   * - Stage
     - r19c
     - r20
   * - global route (flow's estimate)
     - setup +29.2 ps, hold -7.9 ps on 16 endpoints, 19,079 cells, 0
       overflow
     - setup +27.8 ps, hold -20.4 ps on 21 endpoints, 19,274 cells, 0
       overflow; the hold repair found 39 endpoints, inserted 9 buffers and
       stopped with RSZ-0064
   * - detailed route
     - 3 violations at the router's last iteration
     - 3 violations at the router's last iteration, 586,590 um of wire
   * - routed, the ECO's own extraction
     - setup +22.7 ps, hold -23.3 ps, 6 slew misses (worst 409.5 ps)
     - setup +16.7 ps, hold -26.2 ps, 13 slew misses (worst 428.3 ps)

The global-route stage's port register offset reads 63.5 ps at SS and
45.4 ps at FF, at ``u_spine/u_ring_cdc/u_request_sync/q`` (an estimate;
sign-off's port skew is measured on the routed layout).

The routed top's slew misses, from the ECO's extraction (ps, limit 320):

.. code-block:: text

   wire5522/A                                        428.27
   wire5531/A                                        392.27
   u_spine/u_smp_fanout/row_samples[104]$_DFF_P_/D   379.55
   u_spine/u_smp_fanout/_1791_/Y                     371.27
   u_spine/u_smp_fanout/wire2711/A                   355.55
   u_spine/u_smp_fanout/wire2623/A                   349.75
   u_spine/u_smp_fanout/wire2822/A                   341.01
   wire5507/A                                        330.81
   u_spine/u_smp_fanout/wire2868/A                   327.46
   u_spine/u_smp_fanout/wire4059/A                   327.11
   wire5517/A                                        326.34
   wire5587/A                                        324.99
   u_spine/u_smp_fanout/wire2683/A                   321.20

Every one is on the samples' path out of the band (``u_smp_fanout`` and the
repeaters of the band's sample wires); the global-route stage had repaired
slew with 20% to spare on its estimate. The ECO's full round changed 216
cells and routed 20,104 nets again, and left the top worse than it found it:

.. code-block:: text

   eco: routed: setup 16.7 ps, hold -26.2 ps, 13 slew or load misses
   eco: 216 cells added, resized or moved
   eco: 20104 nets routed again
   eco: eco_round1 routed: setup -25.0 ps, hold -24.7 ps, 38 slew or load misses

The final stage's report on that database: setup -25.0 ps on 4 endpoints,
every one a hop from the band to the mid-spine station
(``band_samples[15]`` to ``mid_samples[51]`` the worst); hold -36.7 ps on
84 endpoints; 19,479 cells.

The 38 slew misses are all on the same hops. Read on the final database,
the repeater inputs with the worst slews are driven by BUFx2 cells that the
ECO's repair inserted (names from ``wire9084`` up), at the band's top edge
(y = 48.9 to 49.4 um), each driving one wire of about 50 um across and
100 um up to the next repeater:

.. code-block:: text

   load pin                              slew   driver (ECO)   driver at (um)    load at (um)
   u_spine/u_smp_fanout/wire2959/A       480.5  wire9101 BUFx2  (80.5, 49.1)   (131.3, 152.6)
   wire5605/A                            472.0  wire9215 BUFx2  (219.1, 49.4)  (167.8, 172.3)
   u_spine/u_smp_fanout/wire4571/A       467.9  wire9084 BUFx2  (77.5, 49.4)   (131.9, 153.9)
   u_spine/u_smp_fanout/wire2733/A       467.1  wire9119 BUFx2  (84.5, 48.9)   (131.3, 157.1)

The ECO repairs on the routed extraction (the SPEF that it reads), which
has no parasitics for a net that the repair itself creates: a buffer that
splits a routed wire drives its new net as if it had no wire, so the
repair picks the weakest buffer, and the new route then gives it 100 to
150 um of wire. That is the cause read here of the ECO's new slews and of
its setup misses on the same hops. r15's ECO (a repeater input from 347 to
444 ps) and r17's (22 slews after its ECO) showed the same kind of growth.

The partition (``ttd_part``)
----------------------------

Global route: setup -0.0 ps on 1 endpoint, hold +8.0 ps, 77,228 cells,
port register offset 9.3 ps at SS. Detailed route: 0 violations. The ECO
changed 105 cells and routed 77,509 nets again. The final stage's report
equals r14's: setup +21.0 ps, hold +7.1 ps, 77,333 cells, 25.4% SLVT, port
register offset 8.9 ps at SS. Its LEF and its three timing views are
byte-for-byte the committed ones in views/ttd_part/, so the top's stages,
which had started on those files, stand on the rebuilt partition.

The ECO's repair on estimated nets (r20b)
-----------------------------------------

Commit b4a2d3d gives the ECO's repairs a source of parasitics for the nets
that they create: the placement estimate (a Steiner tree a net) is made
after the extraction, and the routed extraction is read over it, so that
the untouched nets keep their routed parasitics and every net that a repair
creates or changes is estimated from its tree. Two first tries of that
order stopped, and the flow's comments say why: the global router's
estimate made before the extraction and the fillers' removal stopped the
repair with ``EST-0104`` (inconsistent parasitics state), and the global
router's estimate made after them stopped on a net that its route of the
routed top did not join (``RSZ-0074``, ``found route to 1 pins, expected
2``).

A scratch run of the new full step up to its detailed route (on r20's
routed database, 4 threads) repaired 177 slew misses with 158 buffers and
11 resizes, found no setup miss, and stopped its hold repair with RSZ-0064
on 51 endpoints. On the whole new global route's estimate that followed it
read no slew or load miss, setup -19.6 ps and hold -90.5 ps; that estimate
is not the routed figure, and the ECO round with this change (r20b) was
started on r20's routed database once the partition's ECO route had ended.

The partition's sign-off on r20
-------------------------------

``signoff run signoff/ttd_part.toml --record``, started at commit 88b637e on
r20's partition: SIGNOFF PASS, 29 checks passed (frozen, antenna, levels,
faults and record not applicable), DRC in 422 s, LVS in 214 s, the longest
check (routing) 559 s, about 10 minutes in all. The figures that it wrote to
runs/signoff.csv equal r14's, so the file is unchanged: setup +21.0 ps, hold
+7.1 ps, power 78.44 mW, die 22,416 um2, 72,272 cells synthesized.

The top's ECO round r20b was killed by the kernel in its detailed route
(``Out of memory: Killed process ... anon-rss:25988496kB``), after its first
iteration had left 4,090 violations: the partition's sign-off, started
beside it, took the rest of the memory. Its repair had changed 209 cells
and its route was taking 20,087 nets again. Sign-off's layout checks and a
top's detailed route must not run side by side on this machine either. The
round was started again alone at 18:41 (r20c); its result is not in this
record.

r20c: the ECO round with its own nets estimated
-----------------------------------------------

Run alone from r20's routed database with the flow of commit b4a2d3d:

.. code-block:: text

   eco: routed: setup 16.7 ps, hold -26.2 ps, 13 slew or load misses
   eco: 209 cells added, resized or moved
   eco: 20087 nets routed again
   eco: eco_round1 routed: setup -7.9 ps, hold -25.5 ps, 3 slew or load misses

Against r20's first ECO round (setup -25.0 ps, hold -24.7 ps, 38 slew
misses) the setup on the band's hops gained 17 ps and 35 slew misses went.
The final stage's own report on that database reads setup +11.5 ps (a reset
path to the configuration registers), hold -37.8 ps on 87 endpoints; the
ECO's extraction and the final stage's figures differ, and neither is
sign-off's. The detailed route left 3 violations. r20c has no sign-off run;
its hold misses and the 3 slews are open.
