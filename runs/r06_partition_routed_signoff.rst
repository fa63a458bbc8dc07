r06: the partition routed, and sign-off's timing and layout checks
==================================================================

The partition of r03 was detailed-routed (0 violations after the router's
last pass), filled and streamed to GDS, from the flow as committed at 761a698.
``signoff run signoff/ttd_part.toml`` then ran its timing and layout groups on
the routed database; DRC, LVS, equivalence, crossings and gate-level
simulation were left out of this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass
     - setup +11.8 ps at SS, +219 ps at TT, +253 ps at FF (func); hold +2.6 ps
       at FF, +17.4 ps at SS; shift mode setup +2.77 ns
   * - placement, macros, grid, routing, antenna
     - pass
     - 75,046 cells, utilization 52.99%, 0 router violations, taps within
       12.4 um
   * - power, corners, parasitics, electrical, sdc, constrained, exceptions
     - pass
     - 77.6 mW on the workload (macros 38.8 mW, clock 4.3 mW)
   * - clocks
     - fail
     - clock slew 98.0 ps at TT on 18 of 6,333 clock pins (limit 60), at
       ``lane[3].u_chan/u_buffer/write_enable``; skew 68 ps, port skew 9 ps
   * - ir
     - fail
     - VDD 0.96% (6.73 mV) and VSS 0.90%, limit 0.4%, worst at the sample
       buffer macro of lane 3

.. code-block:: text

   FAIL drop/VDD: 0.96186 % (at most 0.4), 6.73 mV at lane[3].u_chan/u_buffer/u_macro (5.26, 154.464)
   FAIL slew/func/TT: 97.985 ps (at most 60), lane[3].u_chan/u_buffer/write_enable$_SDFF_PP0_/CLK; 18 of 6333 pins over

The drop peaks at the sample buffers, which draw 2.5 mW each from their M4
rails through the few vias that the M5 straps (0.12 um wide, 5.4 um pitch)
give each rail. The next run doubles the straps' width and halves their pitch,
so each rail gets three pairs of double-cut vias. The slow clock pins belong to
the leaf that also carried the macros' clock pins, whose 50 fF slowed its
edges; the next run gives each macro's clock pins a buffer of their own beside
the macro, fed from the same leaf net.

Before this run the pending list named checks that passed here, and
sign-off failed them for that ("nothing fails under the pending row"); the
list now holds only the partition's real misses and the checks not yet run.
