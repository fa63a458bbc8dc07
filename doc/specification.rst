Mesquite-TTD specification
==========================

Mesquite-TTD forms one receive beam from 32 subarray channels of 6-bit I/Q
samples at 1.125 GS/s, one sample per channel per clock. Each channel is
delayed by a true time delay (integer samples plus a fraction), rotated by a
carrier phase, and summed. The chip adds its beam to the beam of the upstream
chip of the panel cascade and drives the result downstream. Steering follows
pointing updates that arrive every 1,024 samples; the delay and phase of every
channel slew linearly between updates so that the beam tracks a moving target.

The design is built in ASAP7 as one hardened partition, ``ttd_part``, placed
eight times in four mirrored pairs on both sides of a flat spine, ``ttd_spine``,
inside the top level ``mesquite_ttd``.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Top
     - ``mesquite_ttd``
     - 1
     - ``u_spine`` (``ttd_spine``) and ``u_part0`` to ``u_part7``
   * - Partition
     - ``ttd_part``
     - 8
     - four channels, geometry unit, channel sum, five SRAM macros

Partition ``p`` holds lanes ``p``, ``p+8``, ``p+16`` and ``p+24`` as its
channels 0 to 3. It sits in row ``r = p / 2`` (row 0 is the southmost), in the
west column with orientation R0 for even ``p`` and in the east column with
orientation MY for odd ``p``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - ``clk``
     - 0.888889 ns (1.125 GHz)
     - 5.0 ns
     - everything except the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 8.0 ns, asynchronous to ``clk``
     - 5.0 ns
     - ring node in the spine

The setup uncertainty of ``clk`` is 25 ps and its hold uncertainty 8 ps; both
are 200 ps on ``ring_clk``. The same values hold in shift mode. Mode ``func``
holds ``scan_en`` at 0 and mode ``shift`` holds it at 1. Every flop is a scan
flop, and no chain mixes the two clocks.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain (the core) and ``ring_rst_n`` the
``ring_clk`` domain (the ring node). Both are asynchronous and active low, and
each enters through a two-flop synchronizer clocked by its own domain. All
other flops have a synchronous reset, since no ASAP7 scan flop has an
asynchronous one. A reset pulse must last at least four cycles of its own
clock. The synchronized core reset is released at the second rising edge of
``clk`` after ``rst_n`` rises; the ring reset likewise on ``ring_clk``.

Each partition receives a pipelined copy of the synchronized core reset on its
``rst_n`` pin, four stages deep for every row.

Timebase and sample numbering
-----------------------------

The spine's timebase is a 22-bit counter. It reads 0 in the first cycle after
the synchronized core reset is released and increments by one in every cycle,
wrapping modulo 2\ :sup:`22`. The sample presented on ``smp_in`` in the cycle in
which the timebase reads ``n`` is called sample ``n``. Pointing epochs and switch
samples are timebase values.

Data path
---------

Formats
~~~~~~~

Values are two's complement unless marked unsigned. ``sN.F`` is a signed value
of N bits with F fraction bits; ``uN.F`` is unsigned.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Input sample, I and Q
     - s6.0
     - ADC LSB
   * - Direction cosines ``u``, ``v``
     - s18.17
     - 1
   * - Update difference ``du``, ``dv`` (change over 1,024 samples)
     - s19.17
     - 1
   * - Element position ``x``, ``y`` (delay per unit direction cosine)
     - s16.8
     - samples
   * - Delay offset ``doff``, cascade offset ``casc``
     - u16.8
     - samples
   * - Phase offset ``poff``
     - u16.16
     - cycles
   * - Carrier ``fcar``, ``fcar_base``, ``fcar_step``
     - u24.16
     - cycles per sample
   * - Delay accumulator ``dacc``
     - u32.24
     - samples
   * - Delay rate ``drate``
     - s32.24
     - samples per sample
   * - Phase accumulator ``pacc`` and phase rate ``prate``
     - u32.32 (wrapping)
     - cycles, cycles per sample
   * - Farrow coefficient
     - s10.8
     - 1
   * - Rotator table entry
     - s8.7
     - 1
   * - Channel output, I and Q
     - s8.1
     - ADC LSB
   * - Partition partial beam ``pbeam``
     - s10.1
     - ADC LSB
   * - Row sum, chip sum
     - s11.1, s13.1
     - ADC LSB
   * - Beam out, cascade in
     - s16.1
     - ADC LSB

Every right shift below is arithmetic and rounds toward minus infinity
(floor). Products and sums are exact unless a width is given.

Channel output
~~~~~~~~~~~~~~

For each channel the delay accumulator gives the delay ``d(n)`` of output
sample ``n`` in units of 2\ :sup:`-24` samples. Its integer part is
``D = dacc >> 24`` and its 8-bit fraction for the interpolator is
``m = (dacc >> 16) & 255``. The output is the input interpolated at position
``n - D - m/256``, from ``FARROW_TAPS`` consecutive samples
``x[n - D + i]`` for ``i`` from ``-ceil(T/2)`` to ``T - ceil(T/2) - 1``
(``T = FARROW_TAPS``; for four taps ``i`` runs from -2 to +1). This is the
integer-plus-fraction delay split of "All-Digital Wideband Space-Frequency
Beamforming for the SKA Aperture Array", section 3.

The Farrow interpolator evaluates a cubic in ``m``, on I and Q separately:

* branch filters ``c_q = sum over i of C[q][i] * x[n - D + i]``, for ``q`` = 0 to 3;
* Horner evaluation ``v3 = c3``, ``v2 = c2 + ((m * v3) >> 8)``,
  ``v1 = c1 + ((m * v2) >> 8)``, ``v0 = c0 + ((m * v1) >> 8)``;
* interpolated value ``y = v0``, in units of 2\ :sup:`-8` ADC LSB.

Branch 0 is the centre tap alone (``C[0][i]`` is 256 at ``i = 0`` and 0
elsewhere), so a zero fraction passes the sample exactly. The coefficients are a
least-squares fit of the cubic Farrow structure to an ideal fractional delay
over normalized frequencies up to 0.4 (450 MHz either side of the carrier),
with the DC gain of every branch made exact after rounding to 8 fraction bits.
They are produced by ``model/farrow_design.py``.

.. list-table:: Farrow coefficients (``C[q][i]`` times 256, ``i`` from its lowest value)
   :header-rows: 1

   * - Taps
     - ``C[1]``
     - ``C[2]``
     - ``C[3]``
     - RMS error to 0.4, to 0.444
   * - 4
     - -107, 323, -16, -200
     - 6, 209, -501, 286
     - 102, -233, 217, -86
     - -17.0 dB, -14.9 dB
   * - 5
     - 83, -151, 307, -54, -185
     - -61, 39, 190, -444, 276
     - -23, 114, -230, 228, -89
     - -24.2 dB, -18.7 dB
   * - 6
     - 54, -122, 239, -16, -231, 76
     - -26, 4, 244, -460, 331, -93
     - -29, 120, -243, 235, -99, 16
     - -25.3 dB, -20.2 dB

The band fills 0.89 of the sample rate, so no short interpolator is flat to
its edge. The error above is the RMS of the complex response against the ideal
delay, over 256 fractions and 201 frequencies from 0 to the band edge. The
peak errors are -8.6, -10.9 and -13.5 dB to 0.4 and -4.0, -4.7 and -5.8 dB to
0.444, all at the band edge. ``FARROW_TAPS`` is 4; its choice is
derived under Size.

The rotator multiplies ``(yI + j yQ)`` by ``exp(-j 2 pi phi)``, where ``phi``
is the top 8 bits ``a = pacc >> 24`` of the phase accumulator. The table holds
``S[k] = round(127 sin(2 pi k / 256))`` for ``k`` = 0 to 64. With
``a = 64 g + k`` (``g`` the quadrant):

.. list-table::
   :header-rows: 1

   * - ``g``
     - ``sin``
     - ``cos``
   * - 0
     - ``S[k]``
     - ``S[64 - k]``
   * - 1
     - ``S[64 - k]``
     - ``-S[k]``
   * - 2
     - ``-S[k]``
     - ``-S[64 - k]``
   * - 3
     - ``-S[64 - k]``
     - ``S[k]``

``rI = yI cos + yQ sin`` and ``rQ = yQ cos - yI sin``, in units of
2\ :sup:`-15` LSB. The channel output is ``oI = sat8((rI + 2^13) >> 14)``, and
likewise ``oQ``, where ``sat8`` limits to -128 to 127 (s8.1, half-LSB steps).

Sums
~~~~

The partition's partial beam is the exact sum of its four channel outputs
(s10.1), following the adder growth of the same reference document, section 3.
The spine adds each pair (s11.1) and then the four rows (s13.1); these sums
are exact. The cascade beam is added when ``casc_in_valid`` is high and the
``casc_enable`` bit is set, and the result is limited to s16.1. Eight chips of
s13.1 fit exactly, so the limit is a guard that a well-formed panel never
reaches.

Latency
~~~~~~~

At any programmed delay, the channel output for sample ``n`` reaches
``beam_out`` in the cycle in which the timebase reads ``n + L``:

.. code-block:: text

   beam_out(t) = sat16( local(t - L) + casc(t - LC) )

where ``local(n)`` is the chip sum for sample ``n`` and ``casc(c)`` is the
cascade input of the cycle with timebase ``c`` (zero where it is not valid or
not enabled). ``LC`` is 3.

.. list-table:: Stages at ``FARROW_TAPS`` = 4
   :header-rows: 1

   * - Part
     - Stages
     - Cycles
   * - Spine in
     - S0 (south band), mid-spine station, S1 (row station)
     - 3
   * - Partition
     - input register, delay accumulator, read position, position pipeline
       (3), tap select, tap register, branch filters, Horner (3), rotator
       products, rounding and saturation, channel sum, output register
     - 16
   * - Spine out
     - row station pair add, mid-spine station, south band landing, four-row
       add, cascade add, output register
     - 6
   * - Total ``L``
     -
     - 25

.. list-table:: Partition stages, counted from the cycle in which a sample stands on ``smp_in``
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - input register; the sample's word reaches the buffer's write register within 5
   * - 2
     - delay accumulator holds ``d(n)``
   * - 3
     - read position, which steers the word reads for the sample four behind
   * - 4 to 6
     - position pipeline
   * - 7, 8
     - tap select, tap register
   * - 9
     - branch filters
   * - 10 to 12
     - Horner steps; phase accumulator at 11, sine and cosine register at 12
   * - 13, 14
     - rotator products; sum, rounding and saturation
   * - 15, 16
     - channel sum, ``pbeam`` register

At six taps one more sample of look-ahead adds a cycle from the accumulator
on. The phase accumulator loads nine cycles after the delay accumulator, the
depth from the read position to the rotator, so delay and phase switch on the
same output sample.

The partition's own latency ``P`` counts from the cycle in which a sample
stands on its ``smp_in`` pins to the cycle in which its contribution stands on
``pbeam``: ``P`` = 16 for 4 and 5 taps and 17 for 6, so ``L = P + 9`` is 25 or
26, against the limit of 28 (``P + 7``, 23 or 24, until the mid-spine station
of the samples and partial sums; see RTL freeze). The latency is the same for every channel, row and
delay, and the testbench measures it on every lane.

``beam_out_valid`` is low in reset and rises in the cycle in which the
timebase reads ``256 + L``, when every sample buffer has been filled since
reset and the first sample that depends only on such contents leaves. It then
stays high until the next core reset. The beam is undefined while it is low.

Delay and phase tracking
------------------------

Geometry
~~~~~~~~

The calibration macro of each partition holds one 64-bit word for each
carrier bin ``b`` (0 to 63) and channel ``j`` at address ``4 b + j``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``x``
     - s16.8 samples
   * - 31:16
     - ``y``
     - s16.8 samples
   * - 47:32
     - ``doff``
     - u16.8 samples
   * - 63:48
     - ``poff``
     - u16.16 cycles

For each broadcast update (``u``, ``v``, ``du``, ``dv``, ``bin``, ``fcar``,
``casc``) the geometry unit computes for each channel, with ``W`` the word at
``4 bin + j``:

.. code-block:: text

   d_raw  = (doff << 16) + (casc << 16) + ((x*u + y*v) >> 1)
   r_raw  = (x*du + y*dv) >> 11
   d0     = min(max(d_raw, 0), DMAX)
   end    = d0 + 1024*r_raw
   drate  = (DMAX - d0) >> 10     if end > DMAX
            -(d0 >> 10)           if end < 0
            r_raw                 otherwise
   pacc0  = (((fcar * (d0 - (casc << 16))) >> 8) + (poff << 16)) mod 2^32
   prate  = ((fcar * drate) >> 8) mod 2^32

``DMAX`` is 224 samples (224 x 2\ :sup:`24`). A channel whose ``d0`` or
``drate`` was limited adds one to the partition's clamp count. The cascade
offset moves the delay but not the carrier phase: it only aligns this chip's
samples with the upstream chips' beam.

One multiplier, taking four bits of its multiplier operand a cycle, is
time-shared over the four channels. The results are ready 150 cycles after the
last beat of the broadcast, inside the lead of ``T_LEAD`` = 256 cycles, and the
unit holds the calibration macro for about 113 of them. The interface notes
(Update broadcast) give the rule for a ``pt_apply`` that comes early.

Maximum programmed delay
~~~~~~~~~~~~~~~~~~~~~~~~

A buffer holds 256 samples. The oldest tap lies ``D + ceil(T/2)`` samples
behind the newest written sample. Reserving four samples for the staging word,
four for the word being written, and the read pipeline and the shadow window
leaves ``DMAX`` = 224 samples, steering plus cascade offset, with 20 samples to
spare at six taps.

Accumulators
~~~~~~~~~~~~

Each update takes effect at its switch sample ``s``. For samples
``s <= n < s'`` (``s'`` the next switch sample), with ``k = n - s``:

.. code-block:: text

   dacc(n) = d0 + min(k, 1024) * drate
   pacc(n) = (pacc0 + min(k, 1024) * prate) mod 2^32

The accumulators therefore stop stepping 1,024 samples after the switch, so a
missing update holds the beam where it was. After a core reset both
accumulators of every channel are 0 until the first switch.

Pointing control
~~~~~~~~~~~~~~~~

``pnt_data`` carries ``{epoch[21:0], bin[5:0], v[17:0], u[17:0]}``. An update
is accepted in a cycle in which ``pnt_valid`` and ``pnt_ready`` are both high.
``pnt_ctrl`` holds two updates: one waiting for its switch sample (slot W) and
one queued (slot Q). An accepted update enters Q. ``pnt_ready`` is high when
Q is empty at the start of the cycle, except while the port is held in reset.
The port's reset is the synchronized core reset taken by one more ``clk``
flop, which both empties Q and gates ``pnt_ready``.

In any cycle in which Q is full and W is empty, the update moves from Q to W.
Call the timebase of that cycle ``t_d``. At the move:

* the update is late if ``(epoch - t_d) mod 2^22`` is below ``T_LEAD`` or at
  least 2\ :sup:`21`; its effective epoch ``E`` is then ``t_d + T_LEAD``,
  otherwise ``E = epoch``;
* its switch sample is ``s = (E + (casc >> 8)) mod 2^22``, with ``casc`` the
  ``CASC_OFFSET`` register at the move, for late and on-time updates alike;
* ``du = u - u_prev`` and ``dv = v - v_prev`` (19 bits) are sent when the
  previous-update valid bit is set, the update is not late,
  ``(epoch - epoch_prev) mod 2^22 = 1024``, and both ``|du|`` and ``|dv|``
  are at most ``SLEW_LIMIT``; otherwise both are sent as 0;
* ``fcar = (fcar_base + bin * fcar_step) mod 2^24``, from the committed
  carrier pair;
* status: a missing or mis-spaced predecessor sets ``NORATE``, late or not;
  a late update sets ``LATE`` and counts in ``LATE_COUNT``; an on-time,
  well-spaced update whose rate is zeroed by the slew limit sets ``SLEW`` and
  counts in ``SLEW_COUNT``;
* ``u_prev``, ``v_prev``, ``epoch_prev`` take the update's ``u``, ``v`` and
  ``epoch``, and the valid bit is set, or cleared if the update is late.

The valid bit is also cleared by a core reset, and at the end of the cycle in
which the timebase reads ``(epoch_prev + 1024) mod 2^22`` when no update has
moved since. A move in that same cycle takes precedence, and its own lateness
sets or clears the bit. W becomes empty at the end of the cycle in which the timebase
reads its switch sample ``s``, so the next move is at ``s + 1`` at the
earliest.

The moved update is broadcast to all partitions on ``pt_data``, and every
partition switches on sample ``s``. An update every 1,024 cycles, with an
epoch up to 2,048 cycles ahead, is accepted within ``(casc >> 8) + 2`` cycles
of being offered.

Spine functions
---------------

Sample fan-out
~~~~~~~~~~~~~~

S0 registers all 384 bits of ``smp_in`` in the south band, in lane order,
under the pins. Between S0 and the mid-spine station the bus is reordered to
partition order: partition ``p`` receives lanes ``p``, ``p+8``, ``p+16`` and
``p+24`` as its channels 0 to 3 (``smp_in`` bits ``12j+11:12j`` of the
partition). The mid-spine station (``mid_samples``) holds all 384 bits
halfway up the spine, and S1 is a row station placed at each row, holding the
96 bits of that row's two partitions. Every partition sees exactly three
spine stages. The update broadcast and the partitions' reset copies pass the
same mid-spine station (``part_bus``, ``mid_pt_*`` and ``mid_rst_n``), so each
partition sees its samples, its updates and its reset release in the same
relation as without it.

Beam sum
~~~~~~~~

Each row station adds its pair's ``pbeam`` words into a register. Every row
sum stops in the mid-spine station (``mid_row_*``) and lands in the south band
(``band_row_*``); the band adds the four row sums in a register stage, adds the
cascade input, and registers ``beam_out``.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

The register ring is a 32-bit, 125 MHz ring of nodes and one master. A packet
is two beats. The first has ``ring_in_sop`` high and carries
``{op[1:0], hop[5:0], addr[23:0]}``; the second carries 32 bits of data.

.. list-table::
   :header-rows: 1

   * - ``op``
     - Meaning
   * - 0
     - read request
   * - 1
     - write request
   * - 2
     - response, done (read data, or 0 for a write)
   * - 3
     - response, error (data 0)

A node consumes a request whose hop is 0 and forwards any other request with
its hop reduced by one. It forwards every response unchanged, so that only the
master removes responses. A forwarded beat leaves ``ring_out`` two
``ring_clk`` cycles after it entered. The master has at most one request on
the ring and sends nothing more until the response has returned; the node
therefore holds one response packet and sends it on the first two
consecutive free output beats, so that the two beats of a packet stay together.

The full register map, the crossing between the ring and the core, and what
each reset does are given in doc/interface.rst.

Configuration bus
~~~~~~~~~~~~~~~~~

``cfg_ctrl`` reaches the partitions over a broadcast bus with one select per
partition. One access is in flight at a time. The spine raises ``cfg_sel`` of
one partition for one cycle with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
valid; the partition answers with ``cfg_ack`` high for one cycle, at least two
cycles later, with ``cfg_rdata`` valid in that cycle.

Between ``cfg_ctrl`` in the south band and the row stations the bus stops at
one station halfway up the spine, in both directions, and every row passes it
(``part_bus``, registers ``mid_*``). A select leaves ``cfg_ctrl``'s register,
stands in the mid-spine station one cycle later and in the row station the
cycle after, which drives the partition's pin; the acknowledge and read word
come back through the row station, the mid-spine station and the landing
register in the band, one cycle each. An access therefore takes two cycles
more than with the row stations alone, the same for every partition. The bus
has no latency of its own in the requirements. The station was added after
r11, where the hop of about 700 um from the band to the north station missed
setup by 7.1 ps at SS (see RTL freeze). The mid-spine station sits in row 1's
clock region and takes row 1's clock.

Port budgets
------------

Every partition input is registered at the pin and every output is driven from
a flop next to the pin, so each path between the spine and a partition is flop
to flop. The budgets below are counted from the mean clock arrival at the
partition's registers, hold in both orientations, and are the same for every
port of the partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min / max
     - Output delay, min / max
     - Driver, load
   * - ``ttd_part`` inputs
     - ``func``
     - -0.01 / 0.50 ns
     -
     - driven by ``BUFx4_ASAP7_75t_R``
   * - ``ttd_part`` outputs
     - ``func``
     -
     - -0.03 / 0.50 ns
     - 3 fF load
   * - ``ttd_part`` all
     - ``shift``
     - -0.01 / 3.0 ns
     - -0.03 / 3.0 ns
     - as in ``func``

A minimum input delay of -0.01 ns means that the partition closes hold for
inputs that change as early as 10 ps before its registers' mean clock, and a
minimum output delay of -0.03 ns that its outputs hold for 30 ps after it.

We derived the minimums from what the top delivers. scripts/port_budgets.tcl
measured every port of all eight instances in the routed top of r11, with
flat timing at SS and FF in both modes (the partition closed against the
first budgets of 0.05 and 0.00 ns):

.. list-table::
   :header-rows: 1

   * - Figure, over all eight instances
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - Earliest input after the partition's clock (ps)
     - 32.6
     - 5.6
     - 23.9
     - 5.6
   * - Latest hold that the top asks of an output (ps)
     - 17.1
     - 1.1
     - 17.1
     - 1.1

The earliest inputs are samples of the north rows at FF, and the longest hold
is asked of ``cfg_rdata``, which the row station captures. The r11 record gives
up to 19 ps for that hold; we count from the larger figure. The first budgets
of 50 ps and 0 ps were therefore not what the top delivers. The new minimums
keep 15.6 ps under the earliest input and 11 ps over the longest hold, for the
top's rebuilt clock distribution and mid-spine station.

The work is shared as follows:

* The partition closes hold against these budgets at both corners and in both
  modes, with its flow's hold margin of 8 ps on every path, port paths
  included. An input that arrives exactly at the budget therefore still leaves
  8 ps inside the partition, which covers the few picoseconds by which a
  partition's hold reads worse in flat timing than alone. Its timing views are
  then written again, one session a corner.
* The top delivers at least the budgets to every instance. Its hold repair
  works from the partitions' views, which ask for less than the budget on
  most pins, so it puts extra hold uncertainty on the partitions' clock pins
  (the flow's ``partition_hold_uncertainty``).
* scripts/port_budgets.tcl judges every port of every instance against the
  budgets in flat timing, at SS and FF in both modes, and reports data ports
  and scan ports apart.

The top's budgets are the specification's locked limits (samples 320 ps,
cascade in 400 ps, pointing 480 ps, ring 3.6 ns in; beam out 400 ps, pointing
ready 480 ps, ring 3.6 ns out). Every top port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. In shift mode the scan ports and
every other port have 2.0 ns in both directions. The partition's 3.0 ns in shift
mode leave 1.0 ns of the 5 ns shift period for the top's scan wiring between its
ports and a partition. That wiring took up to 0.45 ns in r10 but up to 1.5 ns
in r11, where repair left the north partitions' scan inputs on unrepeated
wires with no slope limit at the partitions' pins. The top's constraints now
limit every pin's slope to the cells' 320 ps, the partitions' pins included,
and the repeated wiring took up to 0.71 ns to a partition's scan input and
0.82 ns from its scan output in r15 (flat timing at SS), over the 0.6 ns that
the earlier budget of 2.6 ns left it; 3.0 ns leaves about 0.2 ns over that. A
budget of 2.0 ns, as first planned, left the top no time for that wiring.

Floorplan
---------

Top level
~~~~~~~~~

The south band runs along the whole south edge and holds the interface
registers, S0 under its own pins, the final adders and the ring node. Every
wide interface has its pins on the south edge, west to east in the ADC link
receiver's lane order: samples, cascade in, cascade out, pointing, ring, then
``ring_clk``, the resets and scan. ``clk`` enters on the spine axis, where its
trunk starts, between ``smp_in[346]`` and ``smp_in[347]``. Above the band stand four rows of partition pairs,
row 0 southmost, with the west partition of each pair in orientation R0 and
the east one in MY, so that both present their port edge to the spine between
them.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Planned
     - Built
     - Derivation
   * - Partition core
     - 70 um x 172 um
     - 126.4 um x 172.3 um
     - five macros on the outer edge need 4 x 28.0 + 42.0 = 154 um plus
       halos; the width follows the synthesized cells (below) at 53% final
       utilization
   * - Column
     - 4 x 172 + 3 x 12 = 724 um
     - 4 x 174.4 + 3 x 2.2 um
     - channels between partitions of a column at most 12 um
   * - Spine
     - 40 um
     - 40.5 um
     - samples, partial sums, broadcast and configuration bus (see the bus plan)
   * - South band
     - about 26 um
     - 49.7 um
     - interface registers, S0, final adders, ring node
   * - Die
     - about 180 um x 750 um
     - 299.8 um x 756.3 um
     - two partitions, the spine, the band and a 1.08 um margin

Partition
~~~~~~~~~

In its own frame (R0) the partition's spine edge is east. The five macros line
the west edge, stacked north to south, each turned so that its pin edge (M4)
faces east toward the logic. Each channel's logic lies in a strip between its
buffer and the spine edge, and the geometry unit lies beside the calibration
macro. Every port is on M4 on the east edge, in one order from south to north.
MY mirrors east and west and keeps that order, so both columns see the same pin
sequence along the spine. The partition routes on M1 to M5 and the top may
cross it on M6 and M7 only with the wires that the bus plan names.

The partition is sized for 53% utilization in the final layout (cells and
macros over the core), after scan, the clock tree and repair have added their
8 to 24%. The final layout must land between 50% and 56%.

Bus plan
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Route
     - Stations
   * - Samples
     - 384 into S0, 96 to each row
     - south band to each row station on M5 and M7 in the spine
     - S0 at the pins, mid-spine, S1 at each row
   * - Partial sums
     - 2 x 10 from each partition, 2 x 11 from each row
     - row station to the south band, beside the samples
     - row station adder, mid-spine, two south band stages
   * - Update broadcast
     - 32 + 2
     - south band to every row
     - registered in the south band, at mid-spine and at each row
   * - Configuration bus
     - 12 + 32 + 1 + 8 selects out, 33 back from each partition
     - shares the spine with the broadcast
     - registered in the south band, at mid-spine and at each row

Synthesis merges the sign copies of the broadcast's
pointing word, so its 34 bits travel on 27 wires and fan out at each station.

As built
^^^^^^^^

The figures below are measured by scripts/bus_plan.tcl on the routed top of
r21b after its ECO and threshold swaps. Lengths are summed wire over all bits of a hop; the longest
path is register to register along the wire. Every hop out of an SDFH scan
flop starts with an inverter, since that flop has only QN, so one inverter per
bit is counted with the inverters that the repairs added. Layers carrying under 20 um are left
out.

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Wire by layer (um)
     - Repeaters
     - Longest path
   * - Samples, S0 to mid-spine
     - 384
     - M2 18,778, M3 94,696, M4 14,239, M5 35,582, M6 3,550, M7 9,268
     - 2,621 buffers (73 BUFx16f), 384 inverters
     - 600 um
   * - Samples, mid-spine to S1
     - 384
     - M2 4,678, M3 60,996, M4 2,957, M5 7,502, M6 84, M7 1,221
     - 514 buffers (216 BUFx16f), 1 hold cell, 384 inverters
     - 438 um
   * - Samples, S1 to partition
     - 384
     - M2 3,847, M3 1,184, M4 495
     - 384 inverters
     - 7 um
   * - Partial sums, partition to row adder
     - 160
     - M2 269, M3 168, M4 3,012
     - none
     - 28 um
   * - Partial sums, row to mid-spine
     - 88
     - M2 469, M3 13,598, M4 416, M5 2,077, M7 116
     - 200 buffers, 88 inverters
     - 365 um
   * - Partial sums, mid-spine to south band
     - 88
     - M2 672, M3 15,030, M4 825, M5 10,538, M6 195, M7 1,915
     - 189 buffers (168 BUFx16f), 88 inverters
     - 366 um
   * - Update broadcast, south band to mid-spine
     - 27
     - M2 501, M3 4,850, M4 314, M5 1,799, M6 40, M7 181
     - 61 buffers (10 BUFx16f), 27 inverters
     - 326 um
   * - Update broadcast, mid-spine to row
     - 34
     - M2 476, M3 9,523, M4 565, M5 7,532, M6 59, M7 999
     - 136 buffers (136 BUFx16f), 34 inverters
     - 382 um
   * - Update broadcast, row to partition
     - 136
     - M2 173, M3 154, M4 5,543
     - 136 inverters
     - 24 um
   * - Configuration bus, south band to mid-spine
     - 45 of 57
     - M2 675, M3 7,609, M4 1,109, M5 4,953, M6 190, M7 1,150
     - 127 buffers (102 BUFx16f), 3 hold cells, 45 inverters
     - 436 um
   * - Configuration bus, mid-spine to row
     - 53
     - M2 1,035, M3 16,036, M4 944, M5 8,675, M6 63, M7 575
     - 192 buffers (184 BUFx16f), 53 inverters
     - 355 um
   * - Configuration bus, row to partition
     - 188
     - M2 415, M3 204, M4 7,387
     - 188 inverters
     - 26 um
   * - Configuration bus, partition to row
     - 264
     - M2 1,489, M3 346, M4 2,572
     - 24 buffers, 4 inverters
     - 42 um
   * - Configuration bus, row to mid-spine
     - 128 of 132
     - M2 704, M3 18,925, M4 744, M5 3,592, M6 24, M7 295
     - 287 buffers, 1 hold cell, 128 inverters
     - 350 um
   * - Configuration bus, mid-spine to south band
     - 132
     - M2 1,131, M3 20,599, M4 1,409, M5 18,007, M6 262, M7 3,070
     - 284 buffers (254 BUFx16f), 132 inverters
     - 378 um

scripts/bus_plan.tcl traces 45 of the 57 register outputs that feed the
configuration hop north to a mid-spine register along plain wire and
repeaters; the other 12 are not counted in that hop, and 128 of the 132
return bits are traced from the rows to mid-spine. The router keeps the long
hops on M3 and M5, not on M7 as planned; M7 carries 18,790 um of them. Steering them onto
M7 by cutting the capacity of M3 and M5 over the spine lengthened the route
and cost the samples hop 16 ps at global route, so it is not kept
(runs/r14_budgets_and_mid_station.rst). The configuration hops missed by 7.1 ps in r11 and were
given their mid-spine station. Every hop of r21b meets setup at sign-off, whose worst path is a cascade input at +17.3 ps. The
latency per channel, measured by the top testbench (``test=workload`` and
``test=impulse``), is 25 cycles on all 32 lanes.

Clock tree
~~~~~~~~~~

Each partition carries its own tree, so its ``clk`` pin must be clocked ahead
of the spine's registers by the partition's insertion delay. We take that
delay as the midpoint of the shortest and longest clock path in the
partition's timing view of each corner (231 ps at SS and 139 ps at FF for
r08's views). The partition's own registers average 253 ps and 150 ps, so the
midpoint leaves them about 22 ps late at SS and 11 ps late at FF. The port
budgets count from the registers' mean, not from the midpoint.

A trunk of BUFx16f stages runs along the spine axis, one stage every 88 um, on
wires of three times the minimum width and twice the spacing (a non-default
rule; the deck forbids widths that are even multiples of the minimum, which
r15's double-width trunk broke). A feed chain without taps runs from the clock
pin up to the stage between rows 0 and 1; from there one branch goes up to
row 3 (five stages) and one comes back down to the band (three stages), so
that the band and the north rows part at that stage and row 3 follows the
band by about two stages without a long delay chain (from r18; r11 to r17 fed
the trunk from the pin, and the band and row 3 then shared only its first
stage, so the 5% derates counted on nearly all of both clocks). The south band
and each row station get a root buffer of their own on a branch and a tree of
their own under it, with buffers about 100 um apart. Every group (the band,
each row station, each clock gate and each partition) hangs from its source
through a chain of delay buffers, sized by measurement at both corners until
it lands on its target, and the partitions hang through a buffer beside their
pin at the spine registers' mean arrival less their insertion. The placement
estimate knows nothing of the trunk's wide wires, so the groups are measured
on a global route of the whole top while they are balanced.

From r19 every group stands level: with the mid-spine station no hop is longer
than half the spine, so the rows need no lead over the band, and each row's
station keeps to its partitions' registers, from which the port budgets count.
r15 to r18 set row ``r``'s station behind the band at SS by a routed gap (18,
38, 58 and 80 ps for rows 0 to 3), which gave the long hops north (the samples
to row 3, about 810 um) the time that the hops back could spare, and moved each
group's target by the difference between r15's routed arrival and its tree
stage's estimate; the corrections stay. In r16 and r17 the band and row 1 came
where aimed, and rows 2 and 3 came 17 to 48 ps later
(runs/r16_routed_clock_targets.rst).
The mid-spine station lies in row 1 and takes row 1's clock.

The north partitions set the spine's insertion: their registers run about
253 ps behind their clock pin at SS, and that pin lies at the far end of the
trunk. The wide trunk reaches the north row in about 370 ps at SS where
r11's single-width trunk took 438 ps (global-route estimates on r11's tree).
The table gives the mean clock arrival at SS of each group of spine
registers, measured by scripts/clock_report.tcl on the routed top of r11 and
of r15, with r15's tree stage, which balances on a global route, beside them:

.. list-table::
   :header-rows: 1

   * - Registers
     - r11, routed (ps)
     - r15, tree stage (ps)
     - r15, routed (ps)
     - r15, routed, FF (ps)
   * - south band
     - 666.0
     - 612.8
     - 606.3
     - 364.1
   * - row 0 station
     - 693.7
     - 611.1
     - 633.3
     - 380.0
   * - row 1 station
     - 703.7
     - 631.6
     - 651.8
     - 400.9
   * - row 2 station
     - 710.6
     - 643.4
     - 668.5
     - 422.5
   * - row 3 station
     - 712.3
     - 659.0
     - 686.2
     - 443.4

The wider trunk brought the band 60 ps and row 3's station 26 ps earlier than
in r11. The 5% clock derates cost r11's worst hop (the configuration word from
the band to row 3's station) 61.8 ps of its slack; on r15 they cost the worst
hop (a partial sum from row 3 back to the band) 56.4 ps. The routed rows stand
further behind the band than the tree stage measured: row 3 by 80 ps where
the three leads of 15 ps and the balancing gave 46 ps. That 34 ps falls on the
hops back from the north rows, which were to spare the time that the hops
north take.

Size
----

The sizing parameter is ``FARROW_TAPS``, the length of each branch filter, 4
to 6. Every tap count meets the 28-cycle latency (``L`` = 25, 25 and 26).

.. list-table:: First synthesis of ``ttd_part`` (SS libraries, speed mapping)
   :header-rows: 1

   * - Taps
     - Cells
     - Flops
     - Area with macros
   * - 4
     - 70,598
     - 6,333
     - 10,474 um2
   * - 6
     - 75,797
     - 6,446
     - 11,093 um2

The planned 27,000 cells cannot be reached at any tap count. Each channel has
six Horner multiply-adds and four rotator multiplies of about 8 x 18 bits, and
at four taps the interpolator alone takes 7,634 cells and the rotator 4,763
per channel. ``FARROW_TAPS`` is therefore 4, the count nearest the estimate,
and the partition is sized from the synthesized cells. Both counts are below the
size limit of 1.5 x 54,000 synthesized cells. The spine synthesizes to 6,698
cells against its estimate of 11,000.

Power
-----

The static drop is at most 2.5% per rail, shared between the levels because
their drops add: 0.4% inside the partition, fed from its M5 pins, and 2.1% at
the top. The total for a rail is the top's worst drop at any partition's supply
pins plus the partition's own worst drop. The macros count 2.5 mW for each sample buffer and 0.8 mW for each
calibration macro, 10.8 mW per partition.

The partition grid has M1 and M2 rails, M5 straps with the supply pins on M5,
and straps over every macro. The top grid runs M6 and M7 down to the
partitions' M5 pins, and an M8 and M9 mesh from the chip's bumps. Each bump is
modelled as source points along each of its rail's M9 straps under its pad.

We expect about 1.2 W/mm2 (macros, flops at 1.125 GHz, clock tree). A grid of
this kind read 1.3% of drop at 1.6 W/mm2 with each rail's bumps 50 um apart and
sources along the strap under a 16 um pad. Drop scales with the power density
and with the square of the bump pitch, so a per-rail pitch of 40 um gives about
1.3% x (1.2 / 1.6) x (40 / 50)\ :sup:`2` = 0.6%, within the top's 2.1% with room
for the density to come out higher than expected.

The routed partition draws 78 mW on the workload (r08), about 3.5 W/mm2 over
its area, nearly three times the density assumed above. On that load the
first top grid (M6 straps of 0.288 um every 5.4 um, M7 of 0.544 um every
10.8 um, M8 and M9 of 1.6 um every 20 um) dropped 4.8% on VDD and 4.9% on VSS
(r10). M7 to M9 have 0.4 ohm a square, so M8 and M9 at 8% cover per rail
spread the bumps' current poorly. M8 and M9 carry only power, so they now take
straps of 2.0 um with 1.0 um between them, the kit's widest strap and its
least spacing at that width, which gives each rail a third of both layers. M7
straps come every 5.4 um and M6 straps are 0.544 um wide. Each step was judged
by rebuilding the grid alone on the routed top of r10 and solving its drop
with the same bumps and loads (r11).

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD drop
     - VSS drop
   * - first grid (r10)
     - 4.82%
     - 4.90%
   * - M8 and M9 of 2.0 um every 6 um
     - 2.67%
     - 2.63%
   * - and M7 every 5.4 um
     - 2.07%
     - 2.05%
   * - and M6 of 0.544 um
     - 1.83%
     - 1.84%

The denser M6 and M7 leave about three quarters of both layers' tracks to
signals, far more than the top's routing uses (under 1% of either layer at
global route in r10). The routed top of r11 on this grid drops 1.86% on VDD
and 1.89% on VSS, and with the partition's own 0.17% and 0.40% the two levels
drop 1.86% and 2.30% (scripts/ir_split.py).

RTL freeze
----------

The RTL is frozen as of commit fa588d3. The first full pass through both
levels (runs r06 to r10) called for no RTL change: the top's timing misses of
that pass came from clocking and placement and were fixed in the flow. A later
change to rtl/ needs a reason from a report, a review or a failing test, and
is recorded with it.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - ``part_bus``: the configuration bus passes a station at mid-spine in
       both directions (53 bits out, 132 back), two cycles more for every
       access
     - r11: two band-to-north-station configuration hops of about 700 um
       missed setup by 7.1 ps at SS after the ECO, and three flow attempts
       (r11 to r13, runs/r11_top_grid_and_hops.rst) did not close them
   * - ``smp_fanout``, ``beam_sum``, ``part_bus``: the samples (384 bits
       north) and the row sums (4 x 22 bits back) pass a station at
       mid-spine, and so do the update broadcast and the partitions' reset
       copies, which must stay in step with the samples; ``L`` goes from 23
       to 25 cycles on every lane (``LATENCY`` of ``beam_sum`` and
       ``ttd_spine``, ``SPINE_IN`` and ``SPINE_OUT`` of the model)
     - the band-to-row-3 hops of about 680 ps missed at SS on every routed
       top: -2.6 ps on a partial sum from row 3 (r15, after its ECO), -34.6
       ps on the same hop before the ECO (r16), -29.8 ps before and -13.5 ps
       on the samples north after the ECO (r17). Three flow attempts (r15:
       balance on global-route estimates; r16 and r17: aim each clock group
       at its routed arrival; r18: feed the trunk above the band) left two
       routes of the same hop differing by as much as its slack
       (runs/r16_routed_clock_targets.rst). The architecture gives every row
       the same extra station when the longest hop misses.
