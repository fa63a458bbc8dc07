Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later against
the plan. Each fault below was shown by a concrete case. The fix is in the
specification, and the last column names the test or run that covers it. A
test named ``top:NAME`` is the run ``+test=NAME`` of the top-level testbench,
and ``part:NAME`` the same for the partition's.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A handover from u = +0.5 to u = -0.9 extrapolates the delay below 0
       about 73 samples after the epoch, and the read pointer passes the write
       pointer. Stalled, late and wrapped updates do the same.
     - plan respin
     - The geometry unit clamps the delay at the epoch and at the end of the
       interval by reducing the rate; a rate above ``SLEW_LIMIT`` or without a
       valid predecessor is 0; the accumulators stop 1,024 samples after the
       switch.
     - ``top:handover``, ``top:late``, ``part:clamp``; the buffer assertion
       in every run
   * - R2
     - A ring reset alone flips a toggle handshake and the core performs a
       phantom write; a core reset alone replays the last access.
     - blocks sign-off
     - Four-phase request and acknowledge; the core acts only on a request
       that rose after its own reset; each reset state crosses through its own
       synchronizer; error responses while the core is in reset.
     - ``top:reset_core``, ``top:reset_ring``; ``crossings`` in sign-off
       (passes at both levels, r08 and r10)
   * - R3
     - The first update after reset, with epoch 1,024, passes the spacing test
       against the reset values and gets a false rate.
     - plan respin (small)
     - The previous-update valid bit, cleared by reset.
     - ``top:reset_core`` (update offered during the reset, taken in the
       second cycle after it)
   * - R4
     - A broadcast between the two 32-bit halves of a calibration write reads
       a torn word; the carrier base and step tear the same way.
     - minor, silent
     - A holding register per partition, committed by the high half; the
       carrier pair is committed by the write of ``FCAR_STEP``.
     - ``top:calib``, ``part:cfg``
   * - R5
     - The five macros need 154 um of outer edge and the first outline gave
       120 um; scan and repair growth pushed utilization past 53%.
     - plan respin
     - A partition about 70 um by 172 um, long on the spine, resized from the
       first placement.
     - Partition floorplan run and ``scripts/check_floorplan.py``
   * - R6
     - With whole-word reads and one multiply-add a branch stage, six taps
       reach 29 cycles.
     - blocks a target
     - A staging register feeds the newest taps, the branch filters are one
       shift-and-add stage, and the rotator uses a table.
     - ``top:impulse`` and ``top:workload`` (per-lane latency)
   * - R7
     - An IR split of 0.8% and 1.7% leaves the top about 0.5% short at the
       expected power density.
     - blocks sign-off
     - A split of 0.4% in the partition and 2.1% at the top, with the bumps
       modelled as points along the strap under each pad.
     - ``power`` and ``ir`` in the whole sign-off runs of both levels (r08,
       r11) and scripts/ir_split.py
   * - R8
     - With the cascade offset inside the carrier phase, eight cascaded beams
       add to 1.62 instead of 8; every chip also switched on its own epoch.
     - plan respin
     - The phase uses the delay without the cascade offset; the switch sample
       is the epoch plus the offset's integer part.
     - ``top:cascade``
   * - R9
     - Delay and phase loaded on one cycle meet 8 to 10 samples apart at the
       rotator.
     - minor
     - The phase accumulator loads after the delay accumulator by the depth
       from the read pointer to the rotator.
     - ``top:steps``, ``part:steps`` (bit-exact around the switch)
   * - R10
     - A read that waits for the macro finds every ring beat taken and can
       never answer.
     - minor
     - One request on the ring at a time; the node holds one response and
       sends it on the first free beats.
     - ``top:calib`` (read delayed by a geometry computation)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset while a ring request crosses drops the request with no
       response, and the master waits forever; a core reset shorter than a
       ring cycle is never seen by the ring side.
     - blocks sign-off
     - A request cut off by a core reset gets one error response; the core's
       reset flag is held until the ring side acknowledges it.
     - ``top:reset_core`` (including a four-cycle core reset)
   * - S2
     - A node that consumes every packet with hop 0 also consumes the
       response to another node's request.
     - blocks function
     - Nodes consume only requests with hop 0 and forward every response.
     - ``top:ring_fwd``
   * - S3
     - ``beam_out_valid`` rose after the pipeline depth, while the buffers
       still held contents from before the reset.
     - minor, silent
     - ``beam_out_valid`` rises when the timebase reads 256 + L.
     - ``top:reset_core``, every top run (valid checked each cycle)
   * - S4
     - A late update applied at broadcast plus ``T_LEAD`` without the cascade
       offset, so cascaded chips switched on different wavefront samples.
     - plan respin (small)
     - A late update switches at its move plus ``T_LEAD`` plus the offset's
       integer part.
     - ``top:cascade``

Third review
------------

The configuration bus's mid-spine station and the partition's new port
budgets (after r11) were reviewed in the same way, from the requirements and
the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top delivers a sample exactly at the -10 ps budget and the
       partition has 0 ps of hold left on that pin, so flat timing, which
       reads a partition's hold a few picoseconds worse than alone, fails.
     - blocks sign-off
     - The partition closes hold against the budget with its flow's 8 ps
       hold margin on every path, port paths included.
     - Partition run r14 (hold repair log); flat timing of r15 at FF in both
       modes
   * - T2
     - The partition signed off against +50 / 0 ps; the new budgets take 60
       and 30 ps from its port paths' hold slack, and nothing says who
       closes them. The top's hold uncertainty on the partitions' clock pins
       was tuned to the old budget.
     - blocks sign-off
     - Order of work in the specification: the partition closes hold and
       signs off again against the new budgets (r14), its views are written
       again, and the top is rebuilt on them with its hold uncertainty set
       from the new views (r15).
     - Whole sign-off of ``ttd_part`` on r14; scripts/port_budgets.tcl on
       r15
   * - T3
     - The shift-mode budgets fail in the very top they were derived from:
       unrepeated 160 fF wires bring the north partitions' scan inputs 1.3
       to 1.5 ns late, against the 0.45 ns that the plan allowed.
     - blocks sign-off
     - A slope limit of 320 ps on every pin in the top's constraints,
       partition pins included; the plan's figure is corrected.
     - scripts/port_budgets.tcl in shift mode on r15; sign-off's electrical
       check
   * - T4
     - The change's text gave the configuration hop as 700 to 811 um (811 um
       is the samples hop) and still named the station per row as the fix
       that remains; the samples and sums hops are as long and have failed
       before (r10, r12, r13).
     - blocks a target
     - Text corrected; the samples and sums keep 23 cycles unless a report
       shows one of their hops failing, with one station per row (25
       cycles) as the fallback.
     - Top slack of r15 and the bus plan as built
   * - T5
     - A core reset two or three cycles after a ``CAL_HI`` write leaves the
       spine: the partition, which enters reset three cycles later, still
       writes the macro, and the ring side answers with an error.
     - plan respin
     - doc/interface.rst states the outcome: such an access may be
       performed although it is answered with an error.
     - Not covered by a test of its own; ``top:reset_core`` resets the core
       during traffic at other offsets
   * - T6
     - After a ring reset, a reissued request could meet the acknowledge of
       an access that the core had already sent to a partition.
     - plan respin
     - None needed in the RTL: the core stays busy until that acknowledge
       and answers nothing for it. doc/interface.rst now says so.
     - ``top:reset_ring``
   * - T7
     - The clock section said that the partition's registers stand about
       20 ps early against the spine; they stand 22 ps late at SS and 11 ps
       at FF. The reference of the measured budgets was not stated.
     - plan respin
     - Text corrected; the budgets count from the registers' mean, which
       scripts/port_budgets.tcl prints for each instance.
     - scripts/port_budgets.tcl output in runs/
   * - T8
     - The derivation used 17.1 ps for the longest output hold where the r11
       record gives 19 ps, and cited a flat-versus-alone difference from no
       run.
     - minor
     - The derivation counts from 19 ps and rests on the partition's own
       8 ps hold margin.
     - The specification's port budget section
   * - T9
     - The mid-spine station had no clock target, and its hop to row 0 runs
       south.
     - minor
     - The station lies in row 1's clock region and takes row 1's clock and
       lead.
     - Top slack and hold of r15

Faults found by the runs of r15 to r17
--------------------------------------

These were found by reading sign-off's reports and the routed databases, not
by a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock trunk's wires, at twice the minimum width, break the kit's
       rule against widths that are even multiples of the minimum (M4.W.3,
       M5.W.3): 30 and 2 shapes on the spine axis in r15.
     - blocks sign-off
     - The trunk's NDR takes three times the width (commit a2e426d).
     - Sign-off's DRC on r17 (``--only drc``): M5.W.3 passes, and every
       M4.W.3 marker lies within 20 um of the die's west or east edge, on the
       partitions' SRAM vias, none on the spine axis
   * - F2
     - The flow read its SDC before any parasitics, so the port budgets'
       reference register was chosen on other wires, and the flow read hold
       on the pointing inputs 10 ps better than sign-off (+3.6 against
       -6.7 ps at FF on r15).
     - blocks sign-off
     - The global-route stage and the ECO read the SDC again after each
       estimate or extraction (commit f6e74c8).
     - The ECO's log of r16 and r17 against sign-off, not compared yet
   * - F3
     - The clock groups were balanced on global-route estimates that miss
       the routed arrivals by up to 34 ps, and differently from run to run
       (r15, r16), on hops that keep a few picoseconds.
     - blocks sign-off
     - Open. r16's targets from r15's routed arrivals brought the band and
       row 1 within 3 ps but rows 2 and 3 17 and 34 ps off; in r17 the ECO's
       new route moved row 3's clock 38 ps, so the trunk needs wires that
       stay put from route to route.
     - runs/r16_routed_clock_targets.rst
   * - F4
     - A top's sign-off run reads the partition's report.json, which the
       partition's own run deletes when it starts.
     - minor
     - The two runs go one after the other.
     - r15's record (power, ir and levels could not run)
   * - F5
     - The partition's synthesis read every file in rtl/, so its build
       counted the spine's files among its inputs, and a change to the spine
       alone would have rebuilt the signed-off partition from synthesis on.
     - minor
     - flow/ttd_part/config.mk names only the partition's own modules
       (commit of the mid-spine station of the samples and sums).
     - The partition's synthesis from those files alone gave a netlist
       byte-identical to r14's (compared with cmp)

Faults found after the top's routed runs
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``pnt_ready`` was gated by the synchronized core reset, which asserts
       without a clock, so ``rst_n`` falling 300 ps after a ``clk`` edge
       dropped ``pnt_ready`` about 590 ps before the next edge. A pointing
       source that is not itself in reset can then take an update as both
       accepted and refused. The views and the SDC see no such path.
     - blocks integration
     - The port's reset is the synchronized reset taken by one more ``clk``
       flop, which both empties slot Q and gates ``pnt_ready``, so it falls
       and rises only at ``clk`` edges (doc/interface.rst, Resets of one
       domain). No other output of either domain has a path from a reset
       that is not through a register (Yosys, the RTL's combinational
       cones of every top output).
     - ``top:reset_core`` (``rst_n`` falls 300 ps after an edge and rises in
       mid-cycle; fails on the RTL before the fix), the first- and
       second-cycle rule in every top run
