Mesquite-TTD interface
======================

This note gives what is seen at the ports and registers of ``mesquite_ttd``
and ``ttd_part``, cycle by cycle where it matters, so that both can be
verified from it. Formats, the channel arithmetic and the latency ``L`` are in
doc/specification.rst.

Top ports
---------

Every wide interface is on the south edge, west to east in the order below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``smp_in[383:0]``
     - in
     - ``clk``
     - lane ``k`` at bits ``12k+11:12k`` as ``{I[5:0], Q[5:0]}``, one sample a cycle
   * - ``casc_in_i[15:0]``, ``casc_in_q[15:0]``, ``casc_in_valid``
     - in
     - ``clk``
     - upstream chip's beam (s16.1)
   * - ``beam_out_i[15:0]``, ``beam_out_q[15:0]``, ``beam_out_valid``
     - out
     - ``clk``
     - this chip's beam plus the cascade (s16.1)
   * - ``pnt_valid``, ``pnt_data[63:0]``
     - in
     - ``clk``
     - pointing update ``{epoch[21:0], bin[5:0], v[17:0], u[17:0]}``
   * - ``pnt_ready``
     - out
     - ``clk``
     - an update is accepted when ``pnt_valid`` and ``pnt_ready`` are high
   * - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_in_sop``
     - in
     - ``ring_clk``
     - register ring, upstream side
   * - ``ring_out_data[31:0]``, ``ring_out_valid``, ``ring_out_sop``
     - out
     - ``ring_clk``
     - register ring, downstream side
   * - ``clk``, ``ring_clk``
     - in
     -
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     -
     - asynchronous resets, active low
   * - ``scan_en``
     - in
     -
     - 1 in shift mode
   * - ``scan_in[51:0]``, ``scan_out[51:0]``
     - in / out
     - by chain
     - chain ``6p + c`` is chain ``c`` of partition ``p``; 48 to 50 are the
       spine's ``clk`` chains and 51 its ``ring_clk`` chain

Partition ports
---------------

All ports of ``ttd_part`` are on ``clk``, registered at the pin, and lie on
the spine edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronous reset, active low. A configuration access and a
       broadcast beat are taken from the first cycle in which ``rst_n``
       stands high at the pin
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in / out
     - six scan chains
   * - ``smp_in[47:0]``
     - in
     - channel ``j`` at bits ``12j+11:12j``, one sample a cycle
   * - ``pt_valid``, ``pt_data[31:0]``
     - in
     - a six-beat update broadcast
   * - ``pt_apply``
     - in
     - switch pulse
   * - ``cfg_sel``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request
   * - ``cfg_rdata[31:0]``, ``cfg_ack``
     - out
     - configuration response
   * - ``pbeam_i[9:0]``, ``pbeam_q[9:0]``
     - out
     - partial beam (s10.1)

Update broadcast
~~~~~~~~~~~~~~~~

An update is six consecutive beats with ``pt_valid`` high:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``pt_data``
   * - 0
     - ``u`` in bits 17:0, sign-extended
   * - 1
     - ``v`` in bits 17:0, sign-extended
   * - 2
     - ``du`` in bits 18:0, sign-extended
   * - 3
     - ``dv`` in bits 18:0, sign-extended
   * - 4
     - ``fcar`` in bits 23:0
   * - 5
     - ``bin`` in bits 21:16, ``casc`` in bits 15:0

``pt_apply`` is high for one cycle, at least 220 cycles after the last beat.
A ``pt_apply`` less than 150 cycles after the last beat is ignored, and the
broadcast waits for its own. One from 150 to 219 cycles after it is not
allowed.
The sample that stands on ``smp_in`` in the cycle in which ``pt_apply`` stands
on its pin is the partition's switch sample: it is the first processed with the
new delay and phase. A second broadcast never starts before the first has taken
its ``pt_apply``. A ``pt_apply`` with no broadcast since the last one is ignored.

Configuration window
~~~~~~~~~~~~~~~~~~~~

``cfg_addr`` is a byte address; bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000 + 8w
     - ``CAL_LO[w]``
     - read / write
     - low half of calibration word ``w`` (0 to 255)
   * - 0x004 + 8w
     - ``CAL_HI[w]``
     - read / write
     - high half of calibration word ``w``
   * - 0x800
     - ``CLAMP_COUNT``
     - read, write clears
     - channel updates whose delay or rate was limited, 16 bits, saturating
   * - other
     -
     - read 0, write ignored
     -

Register accesses are acknowledged two cycles after ``cfg_sel`` stands on the
pin, a ``CAL_HI`` write three cycles after it and a calibration read six, plus
any wait for the geometry unit. Only a calibration read or a ``CAL_HI`` write
waits for the geometry unit. ``cfg_rdata`` is 0 with the acknowledge of a
write. A core reset drops an access that is still pending, with no
acknowledge, and aborts a running geometry computation. The holding register is
not reset, so a ``CAL_HI`` write after a reset must follow its own ``CAL_LO``
write.

A write of ``CAL_LO[w]`` only loads the partition's 32-bit holding register.
A write of ``CAL_HI[w]`` writes ``{wdata, holding}`` to word ``w`` of the
calibration macro in one macro cycle. A read of either half returns that half
of the macro's word, never the holding register. The geometry unit therefore
sees a whole old or a whole new word.

The calibration macro serves the geometry unit first. A configuration access
that meets a geometry computation waits until that computation has read all
four words it needs, then takes the macro; its ``cfg_ack`` is late by that
wait. A write to ``CAL_HI`` of a word that the running computation still has to
read takes effect after it, so that computation uses the old word.

Sample buffer
~~~~~~~~~~~~~

Each channel's buffer is a 64-word ``fakeregfile_64x64`` holding four samples
a word (48 of 64 bits). Incoming samples collect in a four-sample staging
register, and each full word is written once. The read side never reads the
word that is written in the same cycle; the newest samples are taken from the
staging register instead. The testbench asserts that no read and write meet on
one address in one cycle.

Register ring
-------------

Addresses
~~~~~~~~~

``addr[23:16]`` selects the space. Global registers are at ``0x00xxxx`` and
partition ``p``'s window at ``0x01pxxx`` (``addr[15:12] = p``, offset
``addr[11:0]``). A request to any other address gets an error response.

.. list-table:: Global registers (offset ``addr[15:0]``, bits 1:0 ignored)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x4D545444
     - identifies the block
   * - 0x04
     - ``CASC_OFFSET``
     - read / write
     - 0
     - bits 15:0, cascade offset (u16.8 samples)
   * - 0x08
     - ``FCAR_BASE``
     - read / write
     - 0
     - bits 23:0, staged carrier base
   * - 0x0C
     - ``FCAR_STEP``
     - read / write
     - 0
     - bits 23:0; a write commits the pair {staged base, step}
   * - 0x10
     - ``CTRL``
     - read / write
     - 0
     - bit 0 ``casc_enable``
   * - 0x14
     - ``SLEW_LIMIT``
     - read / write
     - 0x3FFFF
     - bits 17:0, largest ``|du|`` and ``|dv|`` that keep their rate; the
       reset value lets every rate through
   * - 0x18
     - ``STATUS``
     - read, write 1 clears
     - 0
     - bit 0 ``NORATE``, bit 1 ``LATE``, bit 2 ``SLEW``
   * - 0x1C
     - ``LATE_COUNT``
     - read, write clears
     - 0
     - 16 bits, saturating
   * - 0x20
     - ``SLEW_COUNT``
     - read, write clears
     - 0
     - 16 bits, saturating
   * - 0x24
     - ``TIMEBASE``
     - read
     - 0
     - bits 21:0, the timebase when the read is performed
   * - 0x28
     - ``PNT_COUNT``
     - read
     - 0
     - 16 bits, updates moved to the partitions, wrapping
   * - other
     -
     - read 0, write ignored
     -
     -

Writes of read-only registers are ignored and answered as done. A carrier
pair that is half written is never used: ``pnt_ctrl`` uses the pair committed by
the last write of ``FCAR_STEP``.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A request for this subsystem (hop 0 on arrival) is answered by one response
packet with hop 0 and the request's address. A read returns the register's
value; a write returns data 0. The node keeps forwarding other traffic at its
fixed two-cycle latency while a request of its own is in progress.

The request crosses to ``clk`` by a four-phase handshake. The ring side
raises a request level; the core samples it through two flops, performs the
access, and raises an acknowledge level, which the ring side samples through
two flops; the ring side then lowers its request and the core its acknowledge.
The request's address and data, and the response's data, stay still while
their level is high. A side starts a transfer only when both levels are low.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Core reset alone (``rst_n`` low, ``ring_clk`` running):

* ``pnt_ready`` is low, both update slots are emptied, and the timebase,
  accumulators and all registers return to their reset values. ``pnt_ready``
  changes only after a rising edge of ``clk``. It falls at the first rising
  edge after ``rst_n`` falls, or at the second when ``rst_n`` falls so late in
  the cycle that its path through the synchronizer, which the SDC bounds by
  one ``clk`` period, misses the first. It rises at the third rising edge
  after ``rst_n`` rises, one cycle after the synchronized reset is released,
  so the first update is taken at the fourth;
* the core raises a reset flag that crosses to the ring side through two
  flops, and holds it until the ring side has returned an acknowledge of it
  and the core reset has ended, so that a core reset shorter than a
  ``ring_clk`` cycle is still seen;
* while the ring side sees the flag, every request for this subsystem gets an
  error response, and a request already crossing to the core is answered with
  one error response;
* the partitions enter reset four cycles after the spine, so a partition
  access that the spine sent on the configuration bus up to four cycles
  before the core reset may still be performed in the partition, although it
  is answered with an error. The calibration macro is not reset, so such a
  ``CAL_HI`` write may have changed its word;
* other traffic is forwarded as usual.

Ring reset alone (``ring_rst_n`` low, ``clk`` running):

* ``ring_out_valid`` is low, beats on ``ring_in`` are ignored, and the
  node's request level and response buffer are cleared;
* the ring's reset state crosses to the core through two flops; the core
  finishes a request in progress without answering it, waiting for the
  partition's acknowledge if the request went to a partition, and sees no new
  request until the ring reset ends; a write that the core had performed
  before it saw the reset stays performed;
* the core's beam path and pointing control carry on.

A request that arrives within five ``ring_clk`` edges after the core reset
ends may get either response, since the reset flag takes two flops each way to
withdraw; one that arrives later is performed. A request arrives with its
data beat. These rules hold also when both resets overlap.

A ring access takes 63 to 64 ``clk`` cycles from the header beat to the
response for a global register and 72 to 73 for a partition window when the
core is idle, longer when it meets a geometry computation. Both are counted
from the rising edge of ``ring_clk`` that takes the header beat to the one that
puts the response's header beat on ``ring_out``.

After a ring reset the master reissues any request whose response it did not
receive. The first beat that the node takes is the one at the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration access to the calibration macro during a geometry computation
     - The access waits; the computation reads the old word
   * - ``CAL_HI`` write between a ``CAL_LO`` write and a broadcast
     - The broadcast's computation uses the old word if it read that address first, else the new one; never a mix
   * - Broadcast between the two halves of a calibration write
     - The computation uses the old word
   * - Broadcast between writes of ``FCAR_BASE`` and ``FCAR_STEP``
     - The old committed pair is used
   * - Buffer word read and written in one cycle
     - Never happens; the newest samples come from the staging register
   * - Update offered while W and Q are both held
     - ``pnt_ready`` is low; the update waits on the port
   * - Ring request while the core is in reset
     - Error response
   * - Ring request crossing when the core resets
     - One error response
   * - Ring request while the ring node is in reset
     - Ignored; the master reissues it
   * - Clear of a status bit or counter in the same cycle as its event
     - The event wins: the bit stays set, the counter reads 1
   * - Ring access to a partition window within 16 cycles after a core reset
     - Waits until the partitions have left reset (four cycles behind the spine)
   * - Second ring request before the response
     - Not allowed by the ring protocol; the node's behaviour is undefined
