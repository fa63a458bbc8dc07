r21: both levels built again, and the top's ECO with a patch round and hold cells by endpoint
==========================================================================================

The build folder was lost with its machine again before r20c's database had
a sign-off run. r21 builds both levels from an empty build folder: the
partition and the top's stages up to global route with the files of commit
d3bf9f7 (the flow of b4a2d3d), and the top's ECO and both final stages with
the flow of commit fe9f88e, whose changes are described below.

How it was run
--------------

- The partition's committed views (views/ttd_part/) were copied into the
  build folder so that the top could start at once (``make -f
  flow/lib/block.mk BLOCK=mesquite_ttd grt``), and the partition was built
  beside it (``make -f flow/lib/block.mk BLOCK=ttd_part final``, then
  ``gds views``). The rebuilt views were compared with the committed ones
  before the top's ECO started.
- The top was first started at 4 threads by mistake. That build reached
  global route with setup +29.2 ps, hold -5.2 ps on 19 endpoints and 19,101
  cells; it was set aside, and the top built again at the flow's 8 threads.
  Only the 8-thread build goes on. It differs from r20's, which ran the same
  files at 8 threads (global route: setup +30.0 ps, hold -26.3 ps on 13
  endpoints, 19,138 cells, against r20's +27.8 ps, -20.4 ps on 21 and
  19,274), so runs of this flow do not repeat exactly across machines.
- The detailed routes ran one at a time (partition route, partition ECO
  route, top route, top ECO), as r20 found they must.

This machine took longer than r20's: the partition's detailed route alone
took 1 h 16 min (r20 reached the partition's routed database in 57 minutes
from synthesis), and its ECO route about as long again.

The partition (``ttd_part``)
----------------------------

Global route equals r20's: setup -0.0 ps on 1 endpoint, hold +8.0 ps, 77,228
cells, port register offset 9.3 ps at SS. Detailed route: 0 violations.
The ECO changed 105 cells and routed 77,509 nets again, as in r20. The final
stage's report equals r14's and r20's (setup +21.0 ps, hold +7.1 ps, 77,333
cells, 25.4% SLVT, port register offset 8.9 ps at SS), now with the SDC read
over the extraction; the LEF and the three timing views are byte-for-byte
the committed ones in views/ttd_part/.

The top (``mesquite_ttd``) to its routed database
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r21
   * - global route (flow's estimate)
     - setup +27.8 ps, hold -20.4 ps on 21 endpoints, 19,274 cells
     - setup +30.0 ps, hold -26.3 ps on 13 endpoints, 19,138 cells; the
       hold repair stopped with RSZ-0064
   * - detailed route
     - 3 violations at the router's last iteration, 586,590 um of wire
     - 0 violations, 587,460 um of wire; 1 h 14 min
   * - routed, the ECO's own extraction
     - setup +16.7 ps, hold -26.2 ps, 13 slew misses (worst 428.3 ps)
     - setup +24.1 ps, hold -33.5 ps, 14 slew misses (worst 419.1 ps)

The routed top's slew misses, from the ECO's extraction (ps, limit 320),
are again on the samples' path out of the band, with two others:

.. code-block:: text

   u_spine/u_smp_fanout/wire2457/A       320.00  419.09  -99.09
   wire5584/A                            320.00  381.84  -61.84
   wire5522/A                            320.00  363.44  -43.44
   wire5540/A                            320.00  362.56  -42.56
   u_spine/u_smp_fanout/wire3740/A       320.00  358.05  -38.05
   wire5508/A                            320.00  351.14  -31.14
   wire5567/A                            320.00  346.81  -26.81
   u_spine/u_smp_fanout/wire4918/A       320.00  344.31  -24.31
   wire5498/A                            320.00  343.72  -23.72
   u_spine/u_smp_fanout/wire2632/A       320.00  333.86  -13.86
   u_spine/u_smp_fanout/wire2928/A       320.00  332.26  -12.26
   u_spine/u_beam_sum/_2581_/A           320.00  328.11   -8.11
   u_spine/u_smp_fanout/wire2624/A       320.00  323.42   -3.42
   u_spine/u_part_bus/_2056_/A           320.00  321.10   -1.10

The top's ECO: a patch round with hold cells by endpoint
--------------------------------------------------------

Commits fe9f88e and f03dc59 change the top's ECO in two ways.

- Hold. In r20 and r20c the ECO's ``repair_timing -hold`` ended with
  RSZ-0064 and no buffer. On r21's routed top it found 86 endpoints under
  the margin and again inserted none (WNS -29.6 ps, TNS -297.5 ps, ending at
  ``u_pnt_ctrl/queue_full``). The new step ``mend_hold`` takes each endpoint
  that is still under the margin and puts one cell ahead of its pin
  (``insert_buffer -load_pins``), the one of BUFx2, HB3xp67 and HB4xp67 of
  least delay that meets the pin's hold without taking its setup slack under
  zero. Tried first on a global-route database of the same design (the
  4-thread build above), it took all 86 endpoints under the margin to
  +4.1 ps with 29 BUFx2, 53 HB3 and 4 HB4 cells, and setup stayed at
  +20.2 ps. On r21's routed top: 52 endpoints, 52 cells, worst hold +4.1 ps
  on the ECO's estimate.
- Route. The ECO first runs a patch round: the same repairs, after which
  only the nets whose pins changed, and those of every added, resized or
  moved cell, lose their wires and are routed again (global route
  incremental, then the detailed router on the routed block). The full round
  (every signal wire routed again) runs only if the patch does not end: r20c's
  full round had taken setup from +16.7 ps to -7.9 ps. On r21 the patch's
  repairs found 172 slew misses at the 30% margin (141 buffers on 163 nets,
  9 cells resized), and with the hold cells and the cells that legalization
  moved, 574 cells changed and 1,025 nets were routed again.

The patch round failed. The detailed router, given the 1,025 nets, took on
the whole routed top: its first pass ended with 860,827 violations (a full
route of this top has about 2,900 after its first pass), and the router then
stopped with ``Error: checkConnectivity break`` on 1,463 nets, among them
configuration, samples, partial-sum and pointing nets across the spine. The
check step had started 00:38 and the patch step 00:39; the patch ended at
01:14 without its database. The same round had failed in r08 (the
partition) and in r16 (588,468 violations at 80% of the first pass), so
commit 8bada8d takes it out of the flow again; the full round, with the
hold cells by endpoint, is the top's ECO.

The patch step ran under a 40-minute limit. At 01:10 the limit's ``timeout``
process was suspended (SIGSTOP) from outside the flow so that the patch could
run past it; the patch
then ended on its own at 01:14 with the error above, and the check step was
stopped before it could start the full round, which would have run past the
end of this session.

State at the end of the session
-------------------------------

- The partition of r21 equals r14's and r20's. Its whole sign-off run
  (``signoff run signoff/ttd_part.toml``, no ``--record``, started at commit f03dc59,
  alone on the machine, 16.5 minutes) gives ``SIGNOFF PASS ttd_part: 30
  passed; not applicable: frozen, antenna, levels, faults``; its record check
  passed 17 of 17 items against runs/signoff.csv, which is unchanged.
- The top of r21 is routed with 0 violations; its ECO has not run with the
  flow of 8bada8d, so r21 has no final top and no top sign-off. The flow's
  figures for the routed top are those of the check step above (setup
  +24.1 ps, hold -33.5 ps, 14 slew misses); ``mend_hold`` is seen working only
  on the estimate of the patch round (52 endpoints to +4.1 ps), not on a
  routed and extracted top.
- The top's sign-off rows in signoff/pending stay r15's.
