r24: the clean-checkout run of issue 9, first part
==================================================

The machine that held the build folders of r23c and of the stopped release
build was replaced between sessions, and both folders went with it. r24 is
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d6b8d30
with an empty build folder, at the Makefile's 8 threads, started at
22:25 UTC. It is the run that issue 9's item 5 and issue 10's release run
ask for. The flow of d6b8d30 differs from the one that built r23c by the top
floorplan's name order of the mid-spine and landing registers (8f1fac5), so
the top's layout is a new one and every top figure must be read from it.

The whole run needs about ten hours on this machine (below), more than a
session's eight. It goes on in the next session with the same command on
the same build folder: each stage is redone only when its inputs' content
changes, and the top's ECO steps resume from their kept databases.

Times
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Wall time
   * - ``ttd_part``
     - synthesis 6 min; floorplan to global route 18 min; route stage
       1 h 26 min; ECO (105 cells added, resized or moved; 77,509 nets
       routed again) 1 h 29 min; final stage, GDS and the three views 9 min
     - 3 h 28 min (22:25 to 01:53)
   * - ``mesquite_ttd``
     - synthesis 1 min; floorplan to global route 29 min; detailed route
       2 h 7 min (02:23 to 04:30), ending in its 60th iteration with 0
       violations and 582,704 um of wire; the ECO stage started at 04:30
     - (going on at the landing of this record)

The partition
-------------

The partition came out as r14's, r20's and r21's. Global route: setup
-0.0 ps on one endpoint, hold +8.0 ps, 77,228 cells, port register offset
9.3 ps at SS. The final stage's report: setup +21.0 ps, hold +7.1 ps, 77,333
cells, 25.4% SLVT, port register offset 8.9 ps at SS and 5.0 ps at FF. The
LEF and the three timing views are byte for byte the committed ones in
views/ttd_part/ (compared with ``cmp``), each timing view written in an
OpenROAD session of its own, with one corner loaded.

The top to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's estimate)
     - r21
     - r24
   * - placement
     - -
     - setup +7.7 ps, hold -180.0 ps on 388 endpoints, 15,790 cells
   * - clock tree
     - -
     - setup +2.1 ps, hold -32.0 ps on 26 endpoints, 19,183 cells;
       port register offset 55.2 ps at SS, 41.8 ps at FF
   * - global route
     - setup +30.0 ps, hold -26.3 ps on 13 endpoints, 19,138 cells
     - setup +29.5 ps, hold -5.1 ps on 14 endpoints, 19,156 cells, 9.4%
       SLVT; port register offset 52.7 ps at SS, 34.4 ps at FF (an
       estimate; sign-off's port skew is read on the routed layout)

How it ended
------------

The session stopped during the top's ECO stage, and the machine was replaced
before the next one, so the build folder with the routed top went with it.
r24 ends at the top's detailed route. Its top ECO, final stage, GDS, views,
sign-off and own checks were never run, and none of its top sign-off figures
exists. The RTL of the top changed after it (``pnt_ready``'s reset, commit
51d02b7), so r25 (runs/r25_pnt_ready_reset.rst) builds both levels again
instead of repeating r24.
