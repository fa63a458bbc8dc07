Runs
====

Every figure is at the SS corner with 5% OCV, 10% on the macros, scan flops
and 25 ps of setup uncertainty, from the flow's own timer (not sign-off). WNS
and TNS are setup slack, hold is the worst hold slack, overflow is the global
router's, and area is standard-cell area without macros. A dash means the stage
was not reached or not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - ``ttd_part``
     - before fa588d3
     - placement
     - -111.3
     - -6,724.6
     - -12.3
     - -
     - -
     - 94,226
     - 11,441
   * - r02
     - ``ttd_part``
     - 5dbc05b
     - placement (CI flow)
     - +1.5
     - 0
     - +31.3
     - -
     - -
     - 72,607
     - 9,552
   * - r03
     - ``ttd_part``
     - 78b6c79 + flow edits
     - placement
     - +4.3
     - 0
     - +25.7
     - -
     - -
     - 70,928
     - 9,398
   * - r03
     - ``ttd_part``
     - same
     - clock tree
     - +1.4
     - 0
     - +7.3
     - -
     - -
     - 74,866
     - 9,805
   * - r03
     - ``ttd_part``
     - same
     - global route
     - +0.1
     - 0
     - +8.0
     - 0
     - -
     - 75,046
     - 9,821
   * - r06
     - ``ttd_part``
     - 761a698
     - detailed route, sign-off timing
     - +11.8
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router)
     - 75,046
     - 9,821
   * - r07
     - ``ttd_part``
     - c1984a8
     - detailed route, sign-off timing
     - +20.4
     - 0
     - +4.2 (FF)
     - 0
     - 0 (router)
     - 76,891
     - 9,979
   * - r08
     - ``ttd_part``
     - 5cd3124
     - ECO, whole sign-off run (PASS)
     - +22.0
     - 0
     - +7.3 (FF)
     - 0
     - 0 (router)
     - 76,990
     - 9,986
   * - r04
     - ``mesquite_ttd``
     - same
     - placement
     - +0.3
     - 0
     - -167.4
     - -
     - -
     - 10,751
     - -
   * - r04
     - ``mesquite_ttd``
     - same
     - clock tree
     - -30.2
     - -202.2
     - -6.1
     - -
     - -
     - 14,277
     - 2,305
   * - r04
     - ``mesquite_ttd``
     - same
     - global route
     - -23.8
     - -28.6
     - -44.3
     - 0
     - -
     - 14,759
     - 2,357
   * - r09
     - ``mesquite_ttd``
     - 5cd3124 + top flow
     - global route
     - +3.7
     - 0
     - +3.3
     - 0
     - -
     - 15,963
     - 2,575
   * - r10
     - ``mesquite_ttd``
     - a402211
     - ECO, final
     - -29.6
     - -85.8
     - +2.4
     - 0
     - 0 (router)
     - 16,132
     - 2,592
   * - r11
     - ``mesquite_ttd``
     - this commit
     - ECO, final
     - -7.1
     - -11.4
     - +1.0
     - 0
     - 0 (router)
     - 16,184
     - 2,600
   * - r12
     - ``mesquite_ttd``
     - not kept
     - detailed route
     - -10.7
     - -
     - -11.0
     - 0
     - 0 (router)
     - 17,816
     - 2,893
   * - r13
     - ``mesquite_ttd``
     - not kept
     - detailed route
     - -36.1
     - -252.7
     - -10.1
     - 0
     - 0 (router)
     - -
     - -
   * - r14
     - ``ttd_part``
     - 630f011
     - sign-off
     - +21.0
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 77,333
     - 10,021
   * - r15
     - ``mesquite_ttd``
     - f31d4aa
     - detailed route, before the ECO
     - -19.7
     - -
     - -25.6
     - 0
     - 0 (router)
     - 16,479
     - 2,743
   * - r15
     - ``mesquite_ttd``
     - f31d4aa
     - final, after the ECO
     - -2.6
     - -2.6
     - +3.6
     - 0
     - 0 (router)
     - 16,548
     - 2,749
   * - r15
     - ``mesquite_ttd``
     - f31d4aa
     - sign-off (record, at 6dcd275)
     - -2.6
     - -2.6
     - -6.7 (FF)
     - 0
     - 2,640 M4.W.3, 2 M5.W.3
     - 16,548
     - 2,749
   * - r16
     - ``mesquite_ttd``
     - f6e74c8, ee7b751
     - global route
     - +30.3
     - 0
     - -8.2
     - 0
     - -
     - 16,814
     - 2,777
   * - r16
     - ``mesquite_ttd``
     - f6e74c8, ee7b751
     - detailed route, before the ECO (ECO stopped)
     - -34.6
     - -
     - -9.8
     - 0
     - 0 (router)
     - -
     - -
   * - r17
     - ``mesquite_ttd``
     - 39ebb0a
     - global route
     - +31.9
     - 0
     - -7.4
     - 0
     - -
     - 16,816
     - 2,777
   * - r17
     - ``mesquite_ttd``
     - 39ebb0a
     - detailed route, before the ECO
     - -29.8
     - -
     - -11.6
     - 0
     - 0 (router)
     - -
     - -
   * - r17
     - ``mesquite_ttd``
     - 39ebb0a
     - final, after the ECO
     - -13.5
     - -19.5
     - +2.6
     - 0
     - 0 (router)
     - 16,962
     - 2,791
   * - r18
     - ``mesquite_ttd``
     - cdc2b91
     - global route
     - +7.1
     - 0
     - -10.8
     - 0
     - -
     - 17,024
     - 2,800
   * - r19
     - ``mesquite_ttd``
     - 5763b2b
     - clock tree (stopped: GRT-0116)
     - -
     - -
     - -
     - congested
     - -
     - -
     - -
   * - r19b
     - ``mesquite_ttd``
     - b72ac3e (without the gate feed)
     - global route
     - +30.3
     - 0
     - -7.3
     - 0
     - -
     - 18,856
     - 3,188
   * - r19c
     - ``mesquite_ttd``
     - b72ac3e
     - global route
     - +29.2
     - 0
     - -7.9
     - 0
     - -
     - 19,079
     - 3,213
   * - r20
     - ``mesquite_ttd``
     - 8f067a4
     - global route
     - +27.8
     - 0
     - -20.4
     - 0
     - -
     - 19,274
     - 3,229
   * - r20
     - ``mesquite_ttd``
     - 8f067a4
     - routed, before the ECO (ECO's extraction)
     - +16.7
     - 0
     - -26.2
     - -
     - 3
     - -
     - -
   * - r20
     - ``mesquite_ttd``
     - 8f067a4
     - after the ECO's full round (final stage)
     - -25.0
     - -46.3
     - -36.7
     - -
     - -
     - 19,479
     - 3,248
   * - r20
     - ``ttd_part``
     - 8f067a4
     - global route
     - -0.0
     - 0
     - +8.0
     - 0
     - -
     - 77,228
     - 10,013
   * - r20
     - ``ttd_part``
     - 8f067a4
     - final (sign-off at 88b637e: SIGNOFF PASS)
     - +21.0
     - 0
     - +7.1
     - -
     - 0
     - 77,333
     - 10,021
   * - r21
     - ``ttd_part``
     - d3bf9f7, final fe9f88e
     - final
     - +21.0
     - 0
     - +7.1
     - -
     - 0
     - 77,333
     - 10,021
   * - r21
     - ``mesquite_ttd``
     - d3bf9f7
     - global route
     - +30.0
     - 0
     - -26.3
     - 0
     - -
     - 19,138
     - 3,216
   * - r21
     - ``mesquite_ttd``
     - d3bf9f7
     - detailed route (ECO's extraction; the ECO's patch round failed)
     - +24.1
     - -
     - -33.5
     - -
     - 0
     - -
     - -
   * - r21
     - ``mesquite_ttd``
     - 8bada8d
     - ECO full round (ECO's extraction)
     - -0.1
     - -0.1
     - +1.2
     - -
     - 0
     - 19,361
     - 3,260
   * - r21a
     - ``mesquite_ttd``
     - 1d9c092
     - final, threshold swaps for setup and slew
     - +8.1
     - 0
     - +1.2
     - -
     - 0
     - 19,361
     - 3,260
   * - r21a
     - ``mesquite_ttd``
     - 1d9c092
     - sign-off
     - +6.3
     - 0
     - +1.2
     - -
     - 2,460 (M4.W.3)
     - 19,361
     - 3,260
   * - r21b
     - ``mesquite_ttd``
     - 0fc5b62
     - final, band clock chain to SLVT
     - +16.0
     - 0
     - +1.2
     - -
     - 0
     - 19,361
     - 3,260
   * - r21b
     - ``mesquite_ttd``
     - f15e60b
     - sign-off
     - +17.3
     - 0
     - +1.2
     - -
     - 2,460 (M4.W.3)
     - 19,361
     - 3,260
   * - r22
     - ``mesquite_ttd``
     - 43f7858
     - ECO split step, after its swaps (ECO's extraction)
     - +12.5
     - 0
     - +1.1
     - -
     - 0 (router)
     - 19,364
     - 3,261
   * - r22
     - ``mesquite_ttd``
     - 43f7858
     - final
     - +14.3
     - 0
     - +0.4
     - -
     - 0 (router)
     - 19,364
     - 3,261
   * - r23
     - ``mesquite_ttd``
     - de6b7c9
     - ECO split step, clock wires FIXED, after its swaps (ECO's extraction)
     - +16.0
     - 0
     - +1.2
     - -
     - 0 (router)
     - 19,364
     - 3,261
   * - r23b
     - ``mesquite_ttd``
     - f0d0f47
     - final (sign-off: routing failed, patches lost in the extraction)
     - +16.0
     - 0
     - +1.2
     - -
     - 0 (router)
     - 19,364
     - 3,261
   * - r23c
     - ``mesquite_ttd``
     - 6a85253
     - sign-off (SIGNOFF OPEN, only the M4.W.3 tool row)
     - +17.3
     - 0
     - +1.2
     - -
     - 2,460 (M4.W.3)
     - 19,364
     - 3,261
   * - r24
     - ``ttd_part``
     - d6b8d30 (clean checkout)
     - final
     - +21.0
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 77,333
     - 10,021
   * - r24
     - ``mesquite_ttd``
     - d6b8d30 (clean checkout)
     - global route
     - +29.5
     - 0
     - -5.1
     - 0
     - -
     - 19,156
     - 3,212
   * - r25
     - ``ttd_part``
     - 2d2bac9
     - global route
     - -0.0
     - -0.0
     - +8.0
     - 0
     - -
     - 77,228
     - 10,013
   * - r25
     - ``ttd_part``
     - 2d2bac9
     - final
     - +21.0
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 77,333
     - 10,021
   * - r25
     - ``mesquite_ttd``
     - 51d02b7
     - global route
     - +23.7
     - 0
     - -24.4
     - 0
     - -
     - 19,261
     - 3,219
   * - r25
     - ``mesquite_ttd``
     - 51d02b7
     - final
     - +8.5
     - 0
     - +1.6
     - 0
     - 0 (router)
     - 19,528
     - 3,269

r06's to r08's, r10's and r14's figures, and r15's sign-off row, are sign-off's own, with extracted parasitics
(runs/r06_partition_routed_signoff.rst, runs/r07_partition_grid_and_macro_clocks.rst, runs/r08_partition_eco_signoff.rst, runs/r10_top_routed_signoff.rst). r09 is in runs/r09_top_clock_balance.rst, r11 to r13 in runs/r11_top_grid_and_hops.rst (r12 and r13 from the flow's own extraction of the routed top, before its ECO), r14 and r15 in runs/r14_budgets_and_mid_station.rst (r15 from the flow's own extraction of the routed top, before and after its ECO; the first row's cells and area are the global-route stage's); r15's sign-off row and r16 and r17 in runs/r16_routed_clock_targets.rst (r16's routed row from the ECO's extraction, read after the SDC). r19 to r19c, with the mid-spine station of the samples and partial sums, are in runs/r19_mid_spine_station.rst; r20, both levels built again from an empty build folder on a new machine, in runs/r20_rebuild.rst; r21, both built again, with the top's ECO patch round that failed, its full round and the threshold swaps of r21a and r21b, in runs/r21_hold_patch.rst (r21a's and r21b's sign-off rows are sign-off's own); r22, r21's routed top with its long wires split, in runs/r22_split_wires.rst. r23 to r23c, the split again with the clock tree's wires held FIXED, are in runs/r23_fixed_clock_wires.rst (r23c's row is sign-off's own). r24, the clean-checkout ``make signoff`` of d6b8d30, is in runs/r24_clean_checkout.rst (its rows are the flow's estimates; it ended at the top's detailed route). r25, both levels built again for the pointing port's reset (51d02b7), is in runs/r25_pnt_ready_reset.rst. r05 is the scan shift simulation of the partition (runs/r05_partition_scan_shift.rst).

The top's cell counts are the spine's own cells; the partitions are counted in
their own rows. runs/layout_top.png is drawn by scripts/placement_picture.py
(`make picture`) from the routed top of r25 and its partition, equal to r14's;
runs/layout_part.png is the routed partition of r14 (scripts/partition_picture.py).
