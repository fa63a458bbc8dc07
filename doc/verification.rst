Verification
============

The design is checked against a bit-exact Python model (model/), written from
the specification before the RTL. The model generates the stimulus and the
expected output of every case into tests/cases/. Each level has a
self-checking testbench, written from the specification by an engineer who did
not write the RTL, that replays these cases cycle by cycle and adds the
procedural checks that a file cannot express (resets of one domain, ring
forwarding, latency measurement). Both benches run in Verilator under
``signoff run --only bench``.

Every top run also times each ring access made on an idle core, from the
``ring_clk`` edge that takes the header beat to the one that puts the
response's header on ``ring_out``, and fails outside the bounds of
doc/interface.rst (63 to 64 ``clk`` cycles for a global register, 72 to 73 for
a partition window). A copy of the bench with both bounds 5 cycles tighter
failed every run. With the configuration bus's mid-spine station these times
did not change, since the two extra cycles fall within the same ring cycle;
two more return registers would have moved partition-window accesses to 81
and 82 cycles, which the check rejects.

Runs
----

.. list-table:: Top level (tb/mesquite_ttd_tb.sv)
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - impulse preamble for the latency of each lane, then random samples on
       all 32 lanes, each steered with nonzero delay and phase rates by an
       update every 1,024 cycles, cascade input active, a hold of 1,400
       samples after the last switch; prints ``beam_per_cycle``,
       ``latency_cycles`` and ``latency_spread_cycles``
   * - ``impulse``
     - per-lane impulse latency of all 32 lanes at zero delay
   * - ``steps``
     - a delay step of the full range with a large phase step at an epoch,
       bit-exact around the switch (R9)
   * - ``handover``
     - updates that drive the delay to both range ends; clamp counts read
       back (R1)
   * - ``late``
     - stalled updates, a late update, an epoch 2\ :sup:`22` + 1,024 after the
       previous one, status and counters (R1, R3)
   * - ``reset_core``
     - core reset alone in mid-traffic with a write outstanding, a four-cycle
       core reset while a read crosses, an access in the first cycle after
       reset, an update offered during the reset and taken in the second
       cycle, ``pnt_ready`` changing only at the ``clk`` edges that
       doc/interface.rst gives when ``rst_n`` falls and rises in mid-cycle,
       all 32 lanes steered afterwards (R2, R3, S1, S3, G1)
   * - ``reset_ring``
     - ring reset alone in mid-traffic with a write outstanding, beats during
       reset ignored, an access at the first edge the node takes (R2)
   * - ``calib``
     - calibration load and readback, broadcasts between the two halves of a
       word and between the carrier writes, a read delayed by a geometry
       computation (R4, R10)
   * - ``cascade``
     - two cascade offsets (no phase change, switch sample moved), a late
       update with an offset, ``casc_enable``, the 16-bit saturation (R8, S4)
   * - ``ring_fwd``
     - foreign requests forwarded with their hop reduced, responses forwarded
       unchanged, both after two ``ring_clk`` cycles, and a register map sweep
       (S2)

.. list-table:: Partition (tb/ttd_part_tb.sv)
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - random samples with slewing updates
   * - ``impulse``
     - partition latency, a reset in mid-traffic with an access in the first
       cycle after it, a sweep of all 256 calibration words
   * - ``steps``
     - 32 delay jumps of 66 to 192 samples in both directions, a phase start
       that exercises the accumulator's middle bits, an early ``pt_apply``
       that must be ignored
   * - ``cfg``
     - the holding register, a broadcast between two halves, a configuration
       access that meets a geometry computation
   * - ``clamp``
     - delay and rate clamps, then 4,097 clamping updates that take
       ``CLAMP_COUNT`` past 2\ :sup:`14`

Every run also checks that no control output is unknown after reset, and the
sample buffer wrapper asserts that no read and write meet on one address in
one cycle. Each bench was seen to fail on a corrupted expected word, a wrong
read value and a missing case.

Mutants
-------

.. list-table:: ``signoff run --only mutants``, default draw
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``ttd_part``
     - 29 of 30
     - 20 of 20
   * - ``mesquite_ttd``
     - 29 of 30
     - 18 of 20, 2 proved to change no output

Four mutants survive. We believe none can be seen at the ports within the
specification, and we list them as weaknesses of the benches:

* ``sample_buffer`` read enable of the partition losing its reset: one macro
  read during reset whose data nothing uses.
* ``read_enable`` stuck at 1 in one channel of partition 1: extra macro reads
  only; the data of every real fetch is the same.
* ``write_enable`` set during reset in one channel of partition 1: it can only
  rewrite the last word written before the reset, which only outputs before
  ``beam_out_valid`` read.
* ``land_shadow`` set after a swap in one channel of partition 7: the stray
  write goes to inactive shadow slots, which are refilled for at least 70
  cycles before the next swap.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Seen to fail on
   * - ``python3 -m pytest model/tests`` (122 tests)
     - changed coefficients, thresholds and latencies in a copy of the model
   * - cases regenerated and compared in CI
     - any edit of a case file
   * - scripts/four_state.sh (Icarus, both levels)
     - a copy of the RTL whose ``beam_out_valid`` and ``cfg_ack`` lose their reset
   * - scripts/check_floorplan.py (placed and routed levels)
     - a pin moved off the spine edge, a macro turned away from the logic,
       buffers removed below the utilization band, cells swapped to SLVT, a
       partition moved 13 um off its column, a partition copy turned R180
   * - scripts/scan_shift.py (every chain of both final netlists)
     - a scan input tied low in the partition and in the top
   * - scripts/lane_latency.py (the bench's per-lane lines)
     - tests/cases/checks/lane_spread.log, one lane a cycle late
   * - scripts/ir_split.py (both levels' sign-off drop files)
     - tests/cases/checks/ir_over, a top drop that breaks the 2.5% total
   * - scripts/flat_timing.tcl with scripts/port_budgets.tcl (data and scan
       ports of every instance, reported apart)
     - 600 ps added on one partition input (``FAULT=1``)
   * - scripts/check_macro_vias.py (the partition's vias onto the SRAMs' pins)
     - one via moved 48 nm off its pin
   * - scripts/check_sram_markers.py (every M4.W.3 marker of the top's DRC on
       an SRAM supply pin of a placed partition)
     - tests/cases/checks/m4_marker_spine.txt, one marker on the spine axis

Results of the own checks on the routed levels are in runs/r10_top_routed_signoff.rst
and, for the top's layout of r11, in runs/r11_top_grid_and_hops.rst. In shift
mode, flat timing takes the clock gates' scan enables as 0, since OpenSTA
passes no clock edge through a gate whose scan enable is held at 1; the
registers behind the gates are then clocked as in silicon.

Sign-off runs
-------------

The partition's whole run passes (r08), with gate-level simulation,
equivalence, RTL comparison and crossings. At the top, gate-level simulation,
equivalence, RTL comparison, crossings, coverage and mutants pass in the whole
runs of r10 and r11; the partitions are simulated there as RTL, as sign-off does for a
hardened level.
