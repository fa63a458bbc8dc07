r15's record, r16 and r17: clock groups aimed at routed arrivals, the trunk's width
===================================================================================

r15 (runs/r14_budgets_and_mid_station.rst) left the top with setup -2.6 ps on a
partial sum from row 3, hold misses on 30 pointing inputs, 10 slews after the
ECO's full route and port skew of 51.4 ps. This record holds r15's whole
sign-off run, the reading of its routed clock, and the two top runs built on
that reading. Every figure is at SS unless it names FF.

r15's whole run (record)
------------------------

``signoff run signoff/mesquite_ttd.toml --record`` on r15's layout (flow of
f31d4aa, run at 6dcd275) took 2 h 23 min on 8 jobs:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 944 s
   OPEN  slack        29 of 36 items passed, 1018 s
   OPEN  clocks       14 of 16 items passed, 1108 s
   ERROR power        0 of 1 items passed, 1200 s
           error run: macro.report: there is no file build/signoff/ttd_part/report.json
   FAIL  drc          3 of 5 items passed, 8594 s
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (150.06, 1.57) ...
           fail rule/M4.W.3: 2640 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (149.89, 491.39) ...
   SIGNOFF FAIL mesquite_ttd (not signed off): 23 passed; failed: power, ir, drc, levels; open: slack, clocks, electrical

power, ir and levels could not run because the partition's own sign-off run
was started beside it and emptied build/signoff/ttd_part, whose report.json the
top reads. The top's run must not share the machine with the partition's.
runs/signoff.csv holds this run's top figures, without power. Run alone
afterwards on the same layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 185 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=643.33

   split: partition 0.4%, top 2.1%, 2.50% in all (limit 2.5%)
   VDD: partition 0.167%, top 1.865% (2.202% at the pins of u_part5), 2.369% in all (limit 2.5%)
   VSS: partition 0.399%, top 1.895% (1.890% at the pins of u_part6), 2.289% in all (limit 2.5%)
   ir_split: PASS

(``signoff run signoff/mesquite_ttd.toml --only power,ir,levels`` with an
``--out`` of its own, and scripts/ir_split.py on its report and the
partition's.)

DRC found a fault of the design, not of the command. r11 had 2,622 M4.W.3
markers, all on the partitions' vias onto their SRAMs' pins (the ``tool:``
row). r15 has 2,640, and the deck's marker database holds 30 distinct M4.W.3
shapes and both M5.W.3 ones on the spine axis (x = 149 to 151 um), at the
clock pin and at the clock trunk's stages. r15's trunk has wires of twice the
minimum width, and the rule forbids a width that is an even multiple of the
minimum. From r17 on the trunk takes three times the width (commit a2e426d).

The partition's shift budget
----------------------------

Flat timing of r15 in shift mode at SS measured the top's repeated scan wiring:

.. code-block:: text

   budget u_part7 scan ports (clock at 624.4 ps): inputs 2706.5 ps latest (scan_in[5]), ...
   budget u_part6 scan ports (clock at 624.6 ps): ... outputs need 2823.3 ps (scan_out[5]), ...
   port_budgets shift SS: 1536 ports of 8 copies, 16 unused inside, 0 untimed, against -10 / 2600 ps in, 30 / 2600 ps out, FAIL

The partition's shift budget became 3.0 ns (commit 36cf33c); its layout and
views do not read the shift SDC, so only its sign-off ran again. Its whole run
(``--record``) and its release run both give SIGNOFF PASS (29 and 30 checks),
with figures equal to r14's.

r15's clock as routed
---------------------

The top balances its clock groups (the band, the four row stations, the gated
branches and the partitions) on global-route estimates. Measured with
sign-off's own clock arrival (the mean of early and late) on r15's extracted
top, each corner in a session of its own, the groups stood elsewhere than the
tree stage had estimated them:

.. list-table:: r15, offset from the mean of all registers at SS (ps)
   :header-rows: 1

   * - Group
     - Tree stage
     - Routed
   * - band (805 registers)
     - -10.9
     - -41.2
   * - row 0 / 1 / 2 / 3
     - -12.6 / +7.9 / +19.7 / +35.3
     - -0.6 / +18.1 / +33.5 / +47.6
   * - gated branches of the band
     - -10.0 to -4.2
     - +7.2 to +24.0
   * - gated branches of the rows
     - -8.8 to +37.4
     - +10.2 to +62.0
   * - partitions (clock pin against its target)
     - -5.6 to +3.9
     - +13.6 to +31.8

The band, where all 517 port registers lie, came 30 ps earlier against the
mean than estimated, which is r15's port skew (51.4 ps); the gated branches of
the pointing control came 17 to 26 ps later, which is where the pointing
inputs' hold failed at FF. Row 3 stood 89 ps behind the band, against 46 ps
estimated, with +15.6 ps on the samples north and -2.6 ps on the sums back.

A second fault was the flow's own. The port budgets count from the register
whose clock arrival is nearest the mean when the SDC is read
(``at_mean_arrival``), and the flow read its SDC before any parasitics. On
r15's routed database the flow's final report read +3.6 ps of hold at FF;
read again after the extraction, the same database gave sign-off's -6.7 ps:

.. code-block:: text

   reref: before 3.65 pnt 4.853229
   reref: after -6.71 pnt -6.713630

r16: targets for the routed arrivals
------------------------------------

r16 (flow of f6e74c8 and ee7b751, from the clock tree on r15's placement):

- each group's target moves by what r15 measured routed less its tree stage's
  estimate, and the rows' leads are routed gaps behind the band (18, 38, 58
  and 80 ps; r15's 89 ps to row 3 shared out between its two hops);
- the global-route stage and the ECO read the SDC again after each estimate
  or extraction;
- the ECO repairs slew with 30% to spare, routes again only the changed nets
  where the router then ends clean, and adds a second round for slew, load
  and hold.

Its tree stage expected the band at -23.9 ps and row 3 at +61.4 ps once
routed (85 ps apart); the global-route stage met setup with +30.3 ps and left
hold at -8.2 ps on 14 pointing inputs (their setup margin held the buffers
back). Routed, before the ECO:

.. code-block:: text

   eco: routed: setup -34.6 ps, hold -9.8 ps, 4 slew or load misses

.. list-table:: r16 routed, offset from the mean of all registers at SS (ps)
   :header-rows: 1

   * - Group
     - Expected
     - Routed
   * - band
     - -23.9
     - -24.7
   * - row 0 / 1 / 2 / 3
     - -5.1 / +15.1 / +27.9 / +61.4
     - -16.3 / +18.1 / +44.7 / +95.6

The band and row 1 came where they were aimed; rows 2 and 3 came 17 and 34 ps
later. The worst path is again a partial sum from row 3
(``row_sum_q[3][10]`` to ``band_row_q[3][10]``). Its two registers stand
118.6 ps apart (124.3 ps for r15's worst pair), but its data path took 679.6
ps against r15's 648.0 ps: the two BUFx16f repeaters of the long wire took
125.9 and 144.2 ps against 104.0 and 122.9 ps. The spread between routes of
the same hop is as large as the slack that the hop has.

The ECO then tried the round that routes again only the nets of the changed
cells (178 cells, 338 nets). The detailed router took on the whole block all
the same:

.. code-block:: text

   eco: 178 cells added, resized or moved
   eco: 338 nets routed again
       Completing 80% with 588468 violations.
       elapsed time = 00:31:42, memory = 18141.39 (MB).

A full route's first pass has about 2,000 violations at that point. The round
was stopped, r16 was not finished, and the ECO is again one full round
(commit 39ebb0a). r16's trunk has the double width that breaks M4.W.3, so its
layout could not have signed off either.

r17: the trunk at three times the width
---------------------------------------

r17 (flow of 39ebb0a, from the clock tree on r15's placement) repeats r16 with
the trunk's NDR at three times the minimum width and twice the spacing. The
wider trunk took 21 ps off the registers' mean arrival at the tree stage
(641.8 ps against r16's 662.8 ps); the global-route stage met setup with
+31.9 ps and left hold at -7.4 ps before the ECO. Routed, before the ECO:

.. code-block:: text

   eco: routed: setup -29.8 ps, hold -11.6 ps, 8 slew or load misses
   eco: 153 cells added, resized or moved
   eco: 17713 nets routed again

.. list-table:: r17 routed, offset from the mean of all registers at SS (ps)
   :header-rows: 1

   * - Group
     - Expected
     - Routed
   * - band
     - -24.2
     - -29.8
   * - row 0 / 1 / 2 / 3
     - -8.0 / +16.0 / +32.9 / +61.2
     - -20.1 / +21.3 / +57.3 / +109.0

The worst path is again the partial sum ``row_sum_q[3][10]`` to
``band_row_q[3][10]`` (-29.8 ps), while the samples to row 3 keep +66.0 ps:
row 3 stands 139 ps behind the band against the 85 ps aimed at. Rows 2 and 3
came later than aimed in both r16 (17 and 34 ps) and r17 (24 and 48 ps), so
the error is not the routes' spread alone: the correction taken from r15 does
not carry to a trunk whose chains changed. The two hops together keep 36 ps,
against 7.5 ps in r16.

r17's ECO (one full round) then ended clean after 60 passes of the detailed
router, and the final database gives, from the flow's own extraction:

.. code-block:: text

   eco: eco_round1 routed: setup -13.5 ps, hold 2.6 ps, 22 slew or load misses
   clock_report: band   1141 registers, mean clock arrival 633.8 ps at SS
   clock_report: row 3   237 registers, mean clock arrival 738.7 ps at SS
   clock_report: worst setup path u_spine/u_smp_fanout/band_samples[88]$_DFF_P_/QN to u_spine/u_smp_fanout/row_samples[340]$_DFF_P_/D, slack -13.5 ps, 48.5 ps without the clock derates, which cost it 62.0 ps

The ECO's new route of every wire, the clock's included, moved row 3 from 139
to 100 ps behind the band (groups as above: band -25.9 ps, row 3 +74.6 ps),
and the worst path turned from the sums back to the samples north (-13.5 ps
on 3 endpoints). The routed clock thus moves by tens of picoseconds from one
route of the same netlist to the next, as much as the hops' slack: the trunk
and the region roots' wires need a route that stays put (drawn as fixed
wires before the signals are routed) before any balance can hold. The 30%
slew margin did not hold either: 22 repeater inputs over 320 ps (worst 441
ps) after the new route. Flat timing of both routed levels: setup -13.5 ps
at SS, hold met at SS and FF in both modes (+3.8 and +2.6 ps);
scripts/port_budgets.tcl passes at FF in both modes and fails at SS, where
the north partitions' outputs must hold up to 43.7 ps (``u_part6``) against
30 ps, since row 3's station now stands 75 ps after the registers' mean.
r17 was not signed off.

What limits the row 3 hops
--------------------------

The band and row 3 share only the clock pin and the first trunk stage, so the
5% derates count on nearly all of both clocks: in r16 about 590 ps to the
worst pair's band register and 710 ps to its row 3 register, some 65 ps of
the hop (scripts/clock_report.tcl put the derates' cost at 56.4 ps on r15's
worst path). With about 680 ps of data path, the
partial sums from row 3 and the samples to it keep a few picoseconds between
them, which one route's spread takes away. Two remedies remain, neither built
yet: a clock that reaches the band and the north rows over a longer common
path (a trunk up the spine that comes back down, so that the derates count
only below the point where the two part), or a station for the partial sums
at mid-spine, which the specification allows once a report shows one of
their hops failing (r15 and r16 show the row 3 hop failing) and which adds
one cycle to every lane.

r18: the trunk fed above the band (global route only)
------------------------------------------------------

Since the derates count on every part of two clocks below the point where
they part, delay chains included, r18 (flow of this commit's clock.tcl, on
r15's placement) feeds the trunk above the band: a feed chain without taps
runs from the pin to the stage between rows 0 and 1, one branch goes up to
row 3 (five stages) and one comes back down to the band (three stages), so
that row 3 follows the band by about two stages without a long chain. A first
try fed it at row 1's centre with the down branch 4 um from the axis; its
global route ended with congestion after the repairs (GRT-0116), and it was
not kept. Fed between rows 0 and 1, with the down branch 8 um from the axis,
the global-route stage passed with no overflow (setup +7.1 ps, hold -10.8 ps
on 50 endpoints before the ECO).

Judged the same way on both clock-tree databases (a fresh global route and
its estimate, the SDC read after it, at SS), against r17:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - r17 (trunk from the pin)
     - r18 (trunk fed above the band)
   * - samples to row 3, worst slack
     - -13.7
     - -33.0
   * - partial sums from row 3, worst slack
     - +62.5
     - +102.6
   * - the two together
     - 48.8
     - 69.6
   * - the derates' cost on the worst path
     - 64.3
     - 54.1

The two hops together gain 20.8 ps; their split is not yet set, since the
leads and the routed corrections above were measured on the trunk fed from
the pin. r18 was not routed.

CI
--

``.ci/run`` on a fresh clone of commit 1a43186, with an empty home folder,
ended ``8 passed, 0 failed`` in 19 minutes 23 seconds, beside r17's detailed
route.

``.ci/run`` on a fresh clone of commit 0fb2d95, with an empty home folder,
ended ``8 passed, 0 failed`` in 16 minutes 16 seconds.
