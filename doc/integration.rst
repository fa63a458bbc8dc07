Integration notes
=================

These notes are for chip integration, which receives ``mesquite_ttd`` as a
hardened block with the eight ``ttd_part`` partitions inside it. The block is
299.8 um wide and 756.3 um tall, takes every signal on its south edge, and is
fed from the chip's bumps on its M9 straps. Figures come from the routed
databases of r14 (``ttd_part``, which r21 and r25 leave unchanged) and r21
(``mesquite_ttd``) unless a run is named. The timing arcs are those of the
committed views, from r25's top, the first with the pointing port's reset
flop.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases
into build/handoff/mesquite_ttd/ and build/handoff/ttd_part/. The LEF and
Liberty files of both levels are also committed in views/, and sign-off's
``rebuilt`` check compares them with every build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - the layout, the partitions' GDS merged into the top's
   * - ``NAME.lef``
     - abstract, pins and obstructions
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing models, one OpenROAD session a corner, written without a
       driving cell on the ports
   * - ``NAME.v``
     - routed netlist, without fill and tap cells
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics; ASAP7 has one set of extraction rules, so the three files
       hold the same extraction
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints by mode

The SDCs count port budgets from the mean clock arrival at the block's
registers, which they find with the ``at_mean_arrival`` procedure of the
``signoff`` command's sdc.tcl. A tool without that file needs the arrivals
given in the clock section below in its place.

Reading the views
-----------------

We read the views as chip top will with ``python3 scripts/read_views.py
views/mesquite_ttd`` (and ``views/ttd_part``). The script prints the pins by
edge and interface, the supply pins, the obstructions and the timing arcs of
every port at each corner.

Pins
~~~~

All 693 signal pins are on M5 on the south edge, 0.024 um wide and 0.192 um
deep, at a 0.426 um pitch. Every bus runs west to east in ascending bit order.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - x (um)
   * - Samples
     - ``smp_in[383:0]``
     - 384
     - 2.364 to 166.092
   * - Cascade in
     - ``casc_in_i``, ``casc_in_q``, ``casc_in_valid``
     - 33
     - 166.524 to 180.156
   * - Cascade out
     - ``beam_out_i``, ``beam_out_q``, ``beam_out_valid``
     - 33
     - 180.588 to 194.220
   * - Pointing
     - ``pnt_valid``, ``pnt_data[63:0]``, ``pnt_ready``
     - 66
     - 194.652 to 222.348
   * - Ring
     - ``ring_in_*``, ``ring_out_*``
     - 68
     - 222.780 to 251.340
   * - Clocks
     - ``clk``, ``ring_clk``
     - 2
     - 150.300 and 251.772
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - 2
     - 252.204 to 252.636
   * - Scan
     - ``scan_en``, ``scan_in[51:0]``, ``scan_out[51:0]``
     - 105
     - 253.068 to 297.372

The interfaces follow the ADC link receiver's lane order with one exception.
``clk`` enters on the spine axis, where its trunk starts, so it stands between
``smp_in[346]`` and ``smp_in[347]``. Chip top must leave that slot to the
clock when it routes the sample bus.

Supply and obstructions
~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are full-height M9 straps, 2.0 um wide, 6.0 um apart within
a rail and interleaved 3.0 um apart (49 for ``VDD`` from x = 4.08 um, 50 for
``VSS`` from x = 1.08 um). Chip top connects its bumps to these straps from
above. The abstract has no supply pin below M9.

Every layer from M1 to M9 is obstructed by one rectangle over 99.3% of the
die. The block routes signals on M1 to M7 and its grid on M6 to M9, so chip
top must route no wire across the block on any metal layer. The 1.08 um strips
along the west and east edges are not a routing channel. The signal pins lie
inside the M5 obstruction and the straps inside the M9 one, as in every
abstract that OpenROAD writes with ``-bloat_occupied_layers``. A tool that
takes an obstruction over a pin as blocking will see no access to the pins.

Timing arcs
~~~~~~~~~~~

Every signal port has an arc at every corner. The inputs load 0.6 to 1.3 fF,
``clk`` 2.4 fF and ``ring_clk`` 4.6 fF at SS. A setup figure is the time the
data must arrive before the edge at the clock pin and a hold figure the time
it must stay after it, so both include the block's own clock insertion. The
table gives the worst of rise and fall in ps, clock-to-output at 4 fF.

.. list-table:: Arcs of the committed views (r25), worst of rise and fall (ps)
   :header-rows: 1

   * - Ports
     - Arcs
     - SS
     - FF
   * - ``smp_in``
     - setup, hold to ``clk``
     - -312 to -200, 349 to 433
     - -272 to -221, 278 to 320
   * - ``casc_in_*``
     - setup, hold to ``clk``
     - -307 to -294, 411 to 427
     - -267 to -261, 308 to 314
   * - ``pnt_valid``, ``pnt_data``
     - setup, hold to ``clk``
     - -418 to -353, 441 to 490
     - -308 to -279, 320 to 340
   * - ``beam_out_*``
     - clock-to-output from ``clk``
     - 784 to 807
     - 494 to 506
   * - ``pnt_ready``
     - clock-to-output from ``clk``
     - 861
     - 531
   * - ``ring_in_*``
     - setup, hold to ``ring_clk``
     - 462 to 1,059, -429 to -300
     - 201 to 496, -192 to -135
   * - ``ring_out_*``
     - clock-to-output from ``ring_clk``
     - 806 to 1,070
     - 386 to 504
   * - ``rst_n``
     - setup to ``clk`` only
     - -657
     - -428
   * - ``ring_rst_n``
     - setup to ``ring_clk`` only
     - -56
     - -36
   * - ``scan_en``
     - hold to ``clk`` and ``ring_clk`` only
     - 30 to 461
     - 26 to 281
   * - ``scan_in[50:0]``
     - setup, hold to ``clk``
     - -388 to 168, -76 to 438
     - -267 to 140, -72 to 297
   * - ``scan_in[51]``
     - setup, hold to ``ring_clk``
     - 519, -360
     - 224, -166
   * - ``scan_out[50:0]``
     - clock-to-output from ``clk``
     - 887 to 1,627
     - 546 to 1,101
   * - ``scan_out[51]``
     - clock-to-output from ``ring_clk``
     - 927
     - 457

The models leave out the following, and chip top must supply it:

* On-chip variation and clock uncertainty. ``write_timing_model`` sets the
  SDC's 5% derates aside. The boundary is best signed off flat, with the
  hand-off netlist and SPEF.
* Slew and load limits. No pin carries ``max_transition`` or
  ``max_capacitance``, although the cells behind the pins allow 320 ps. Chip
  top must hold every input of the block to 320 ps.
* Early clock-to-output. Each output carries only the late arrival, so hold
  checks on paths launched by the block use the late figure.
* The setup of ``scan_en``. The flow leaves ``scan_en`` free in every session,
  the view sessions included, so the models hold the functional and scan paths
  together and give ``scan_en`` hold arcs only. In functional mode chip top
  must give the scan ports the exceptions of func.sdc (3 ns for every path
  from ``scan_in`` and to ``scan_out``).
* Supply pins. ``VDD`` and ``VSS`` appear as plain input pins, with no
  ``pg_pin``, and no LEF pin has antenna figures.

The models' clock tree attributes of ``clk`` are wrong and must not be used to
balance the chip's tree. ``write_timing_model`` takes the latest sink by its
latency through a partition's own tree but writes only the arrival at the
partition's clock pin, so the maximum lacks that tree (in r21's views the
maximum rise of ``clk`` is 407 ps at SS and 284 ps at FF, earlier than every
group of the top's registers in the clock section below). The setup, hold
and clock-to-output arcs are measured through the whole tree and are not
affected. The insertion to use is given below. The partition's own attributes
are correct, since it holds no macro with a tree of its own.

Clocks
------

``clk`` (1.125 GHz) and ``ring_clk`` (125 MHz) are asynchronous. The only
paths between them are the ring node's two-flop synchronizers of the
handshake levels and the held address and data words, which stay still while
their level is high. Each is bounded by a ``set_max_delay`` in the SDC, and
sign-off's crossing check proves the structure. Chip top needs no relation
between the two clocks and must not time one against the other.

The port budgets count from the mean clock arrival at the block's registers,
so chip top's tree must reach the block's ``clk`` pin that much ahead of its
own registers. The first row of the table is that mean over all the top's
registers, midway between the early and late arrival, as the flow's final
report gives it. The other rows are the late arrivals by region that
scripts/clock_report.tcl reads on the routed top.

.. list-table:: Mean ``clk`` arrival after the clock pin, routed top of r21 (ps)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - all the top's registers (the budgets' reference)
     - 638.4
     - 406.5
   * - south band
     - 688.3
     - 448.9
   * - row 0 station
     - 674.0
     - 418.5
   * - row 1 station and mid-spine station
     - 672.5
     - 417.0
   * - row 2 station
     - 676.7
     - 428.6
   * - row 3 station
     - 687.9
     - 449.5

The tree hangs each partition so that its registers lie about 22 ps behind
the spine's mean at SS and 11 ps at FF (the specification's clock section).
In flat timing of r21 the eight partitions' registers average 621.5 to
640.2 ps after the clock pin at SS and 385.0 to 423.8 ps at FF. Against the
top's mean they lie between 17 ps ahead and 2 ps behind at SS, and between
22 ps ahead and 17 ps behind at FF. ``ring_clk`` drives only the ring node in
the south band, on a tree of its own.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are asynchronous and active low, and each enters through a two-flop
synchronizer of its own domain. A pulse must last at least four cycles of its
own clock. Either reset may be asserted alone, with the other domain running:

* Core reset alone. ``pnt_ready`` falls, both update slots empty, and the
  timebase, accumulators and every register return to their reset values.
  ``beam_out_valid`` is low until the timebase reads 256 + 25 again. Ring
  requests for this block get an error response while the reset lasts and for
  up to five ``ring_clk`` edges after it, and other ring traffic is forwarded
  as usual. The partitions enter reset four cycles after the spine, so a
  partition access sent up to four cycles before the reset may still be
  performed, although it is answered with an error.
* Ring reset alone. ``ring_out_valid`` is low and beats on ``ring_in`` are
  ignored. A request in progress in the core is finished without an answer,
  and the master must reissue it. The beam path and pointing control carry on.
  The first beat taken is the one at the third rising edge of ``ring_clk``
  after ``ring_rst_n`` rises.

doc/interface.rst gives the cycle-level detail.

Scan
----

Both modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1, both
clocks at 200 MHz). The block has no capture mode of its own, so ``scan_en``
is static in both and must settle while the clocks are stopped or a full
shift cycle ahead of the first edge. Every flop is a scan flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Ports
   * - 0 to 47, chain ``c`` of partition ``p`` on ``6p + c``
     - ``clk``
     - 1,055 or 1,056
     - ``scan_in[47:0]``, ``scan_out[47:0]``
   * - 48 to 50, the spine
     - ``clk``
     - 988, 989 and 989
     - ``scan_in[50:48]``, ``scan_out[50:48]``
   * - 51, the ring node
     - ``ring_clk``
     - 138
     - ``scan_in[51]``, ``scan_out[51]``

The ASAP7 scan flop has only QN, so every flop inverts the pattern, and no
chain mixes clocks or crosses an instance boundary. In shift mode the scan
ports have 2.0 ns in both directions at the top. The scan shift simulation of
the routed netlists (``make scan-shift``) passes a random pattern through every
chain of the partition in r21, where the chains of 1,055 flops invert and
those of 1,056 do not, and through all 52 chains of the top in r21b.

Power
-----

The block needs ``VDD`` and ``VSS`` at 0.63 V (SS) to 0.77 V. Sign-off models
each bump as source points along each of its rail's M9 straps under a 16 um
pad, with each rail's bumps 40 um apart (signoff/mesquite_ttd.bumps.toml,
written by ``make bumps`` from the routed grid). The static drop is shared between the levels, since their
drops add:

.. list-table:: Static drop, worst point per rail
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - ``ttd_part``, from its M5 pins
     - 0.4%
     - 0.17%
     - 0.40%
     - r14
   * - ``mesquite_ttd``, at the partitions' pins
     - 2.1%
     - 1.87%
     - 1.89%
     - r21b
   * - both (scripts/ir_split.py)
     - 2.5%
     - 2.37%
     - 2.29%
     - r14, r21b

The top drew 648 mW on the workload at TT in r21b, about 0.9 A on each rail
at 0.7 V.

The budget counts from ideal sources at the bumps. To keep the 2.5% per rail,
chip top must place its bumps over the block's M9 straps at the modelled
40 um pitch or closer, with 16 um pads, and hold the drop of its own package
and bump network ahead of the straps to what is left of the 2.5% (0.2% on VSS by r11's figures).

Routing over the block
----------------------

Chip top may route nothing over the block. The partitions use M1 to M5, the
top crosses them on M6 and M7 with the spine's buses and clock, and M6 to M9
carry the top's grid. The abstract obstructs every metal layer.

Port budgets
------------

The top's port budgets are the specification's:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` input / output (ns)
     - ``shift`` input / output (ns)
   * - ``smp_in``
     - 0.320 /
     - 2.0 /
   * - ``casc_in_*``
     - 0.400 /
     - 2.0 /
   * - ``pnt_valid``, ``pnt_data``; ``pnt_ready``
     - 0.480 / 0.480
     - 2.0 / 2.0
   * - ``beam_out_*``
     - / 0.400
     - / 2.0
   * - ``ring_in_*``; ``ring_out_*``
     - 3.6 / 3.6
     - 2.0 / 2.0
   * - ``scan_in``; ``scan_out``
     - 3.0 / 3.0 (exception)
     - 2.0 / 2.0

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
4 fF. Input and output delays count from the mean clock arrival at the block's
registers of each port's clock.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input may change as early as 10 ps before the mean clock
arrival at the partition's registers, and every output holds for 30 ps after
it (minimum input delay -0.01 ns, minimum output delay -0.03 ns, in both
modes). Inputs arrive at the latest 0.50 ns after that arrival in functional
mode and 3.0 ns in shift mode, and every output is valid by the same times.
The minimums were derived from what the eight instances received in the routed
top of r11, with a margin (the specification's port budget section). The
partition closes hold against them with 8 ps to spare on every path. What the
final top delivers, over all eight instances, measured by
scripts/port_budgets.tcl in flat timing:

.. list-table:: What the routed top of r21 delivers to the eight instances (ps, after the partition's mean clock)
   :header-rows: 1

   * - Figure
     - Budget
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - earliest data input
     - -10
     - 29.2
     - 4.5
     - 29.2
     - 4.5
   * - longest hold that the top asks of a data output
     - 30
     - 8.2
     - 2.2
     - 8.2
     - 2.2
   * - latest data input
     - 500 (``func``), 3,000 (``shift``)
     - 221.0
     - 110.8
     - 221.0
     - 110.8
   * - earliest scan input
     - -10
     -
     -
     - 58.9
     - 48.8
   * - latest scan input
     - 3,000
     -
     -
     - 2,742.2
     - 2,537.2
   * - output delay that the top asks of a scan output
     - 3,000
     -
     -
     - 2,774.6
     - 2,565.1

Every budget is met in both modes at both corners. The earliest data input,
``smp_in[0]`` of ``u_part7``, arrives 4.5 ps after the partition's clock at FF,
14.5 ps inside the budget. In shift mode the north partitions' scan inputs
arrive up to 2.74 ns after the clock, and their scan outputs are wanted up to
2.77 ns before the next edge. The top's scan wiring, repeated for the slope
limit, takes up to about 0.8 ns of that. The partition signs off against the
shift budget of 3.0 ns (the specification's port budget section), and the
earlier budget of 2.6 ns would not cover these figures.

A top that instantiates the partition must deliver at least these budgets to
every instance, not only what the views ask.

Bus plan
--------

The spine's buses, with their width, layers, stations, repeaters and longest
hop, are given in the specification's bus plan as built, measured on the
routed top of r21b by scripts/bus_plan.tcl. Every partition's samples and sums
pass one station in its row, the mid-spine station and registers in the south
band, so the latency is the same for every channel. The top testbench measured
it on every lane (``test=workload`` and ``test=impulse``, at the commit that
added the mid-spine station of the samples and sums, read by
scripts/lane_latency.py):

.. list-table:: Latency from ``smp_in`` to ``beam_out`` at zero programmed delay
   :header-rows: 1

   * - Lane
     - Partition
     - Channel
     - Cycles
   * - 0
     - 0
     - 0
     - 25
   * - 1
     - 1
     - 0
     - 25
   * - 2
     - 2
     - 0
     - 25
   * - 3
     - 3
     - 0
     - 25
   * - 4
     - 4
     - 0
     - 25
   * - 5
     - 5
     - 0
     - 25
   * - 6
     - 6
     - 0
     - 25
   * - 7
     - 7
     - 0
     - 25
   * - 8
     - 0
     - 1
     - 25
   * - 9
     - 1
     - 1
     - 25
   * - 10
     - 2
     - 1
     - 25
   * - 11
     - 3
     - 1
     - 25
   * - 12
     - 4
     - 1
     - 25
   * - 13
     - 5
     - 1
     - 25
   * - 14
     - 6
     - 1
     - 25
   * - 15
     - 7
     - 1
     - 25
   * - 16
     - 0
     - 2
     - 25
   * - 17
     - 1
     - 2
     - 25
   * - 18
     - 2
     - 2
     - 25
   * - 19
     - 3
     - 2
     - 25
   * - 20
     - 4
     - 2
     - 25
   * - 21
     - 5
     - 2
     - 25
   * - 22
     - 6
     - 2
     - 25
   * - 23
     - 7
     - 2
     - 25
   * - 24
     - 0
     - 3
     - 25
   * - 25
     - 1
     - 3
     - 25
   * - 26
     - 2
     - 3
     - 25
   * - 27
     - 3
     - 3
     - 25
   * - 28
     - 4
     - 3
     - 25
   * - 29
     - 5
     - 3
     - 25
   * - 30
     - 6
     - 3
     - 25
   * - 31
     - 7
     - 3
     - 25

Open items
----------

The block is not signed off. The top's whole sign-off run on r25 (its
record, runs/r25_pnt_ready_reset.rst) gives SIGNOFF OPEN. Setup, hold, the
slew limit, the port registers' clock window, routing, IR drop, LVS and the
partitions' budgets are met, and one item stays open in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r25)
     - What chip top sees
   * - DRC M4.W.3
     - 2,460 markers, every one on an SRAM supply pin inside a partition
     - a fault of the sign-off command's view of the SRAMs (a ``tool:`` row);
       the project's checks of the vias and of the markers' places pass
