.. ---------------------------------------------------------------
.. interface.rst
.. Caracara-DUC ports, registers and their timing
.. ---------------------------------------------------------------

======================
Caracara-DUC Interface
======================

1 Overview
==========

Caracara-DUC takes compressed IQ frames from the fronthaul PHY on a 32-bit word
bus, aligns to the radio frame strobe and drives one 32-bit DAC bus for each of
its four antennas. Carrier enables, NCO words and gains are written through a
byte-wide register ring that also returns status and counters. This document
specifies everything seen at the ports and registers of the top level
``caracara_duc`` and of its partition ``duc_antenna``. The function behind
them is given in the Caracara-DUC Specification, cited below as the
Specification. A section number given alone refers to this document.

2 Top ports
===========

The ports of ``caracara_duc`` are given in the following table.

========================  =====  ===  ==========  ======================================
Port                      Width  Dir  Clock       Meaning
========================  =====  ===  ==========  ======================================
clk_dsp                   1      in               sample clock
clk_fh                    1      in               fronthaul word clock
clk_ring                  1      in               register ring clock
rst_dsp_n                 1      in   async       reset of the ``clk_dsp`` domain
rst_fh_n                  1      in   async       reset of the ``clk_fh`` domain
rst_ring_n                1      in   async       reset of the ``clk_ring`` domain
fh_data                   32     in   clk_fh      fronthaul word (section 3)
fh_valid                  1      in   clk_fh      a word is present
fh_sof                    1      in   clk_fh      the word is a frame header
frame_strobe              1      in   clk_dsp     radio frame strobe (section 4)
ring_in_data              8      in   clk_ring    ring byte from the host (section 6)
ring_in_valid             1      in   clk_ring    a ring byte is present
ring_out_data             8      out  clk_ring    ring byte back to the host
ring_out_valid            1      out  clk_ring    a ring byte is present
dac0_data .. dac3_data    32     out  clk_dsp     {Q, I} sample of antenna N (section 5)
dac0_valid .. dac3_valid  1      out  clk_dsp     the sample is valid
scan_en                   1      in   static      shift enable
scan_mode                 1      in   static      scan mode
scan_in                   24     in   shift       scan chain inputs
scan_out                  24     out  shift       scan chain outputs
========================  =====  ===  ==========  ======================================

Every synchronous input is sampled and every output is launched on the rising
edge of its clock. ``scan_en`` and ``scan_mode`` are low in functional mode
and high in shift mode. Bits ``5a+3 : 5a`` of ``scan_in`` and ``scan_out`` are
the ``clk_dsp`` chains of partition ``a`` and bit ``5a+4`` its ``clk_ring``
chain. Bits 21:20 are the top's ``clk_dsp`` chains, bit 22 its ``clk_fh`` chain
and bit 23 its ``clk_ring`` chain.

In functional mode each ``scan_out`` bit follows the last flop of its chain.
That flop is cleared by the reset of its domain and loads no data from a
memory or from a flop without a reset, so the bit is known from the first
reset on. It changes with the state of the design and carries no function
outside test. The top's ``clk_dsp`` chains keep each antenna's gated flops
together, so no shift path runs from one antenna's gated clock to another's.

The port budgets of functional mode are given in the following table. Each
delay is measured from the rising edge of the port's clock at the pin, and
every minimum delay is zero.

=======================  ==========  ====================  ====================
Ports                    Clock       Input delay, max      Output delay, max
=======================  ==========  ====================  ====================
fh_data, fh_valid,       clk_fh      5.7 ns
fh_sof
frame_strobe             clk_dsp     4.1 ns
ring_in_data,            clk_ring    25 ns
ring_in_valid
ring_out_data,           clk_ring                          25 ns
ring_out_valid
dacN_data, dacN_valid    clk_dsp                           3.7 ns
scan_in, scan_out        own chain   40% of the period     40% of the period
=======================  ==========  ====================  ====================

In shift mode every clock runs at 40 ns and every input and output delay is at
most 16 ns. The clock periods and uncertainties are given in the
Specification, section 5.1.

3 Fronthaul words
=================

A word is taken at a rising edge of ``clk_fh`` where ``fh_valid`` is high.
``fh_data`` and ``fh_sof`` are ignored while ``fh_valid`` is low. A frame is
nine words, a header flagged by ``fh_sof`` followed by eight payload words with
``fh_sof`` low. Words need not be consecutive, since ``fh_valid`` may be low
between them. Words with ``fh_valid`` high and ``fh_sof`` low outside a frame
are ignored. The header fields, the code packing and the rules by which a frame
is accepted, truncated or dropped are given in the Specification, section 2.

4 Frame strobe
==============

``frame_strobe`` is sampled on ``clk_dsp``. The strobe edge is the rising edge
at which it is first sampled high after being sampled low, so one cycle high
and one cycle low are enough. A strobe that is already high when
``rst_dsp_n`` ends is not an edge, because the sampling registers reset high.
The period boundaries that follow a strobe edge, and the edges that realign,
are given in the Specification, section 3.1.

5 DAC outputs
=============

``dacN_data`` carries one sample of antenna ``N`` a cycle. In the reset
format Q is in bits 31:16 and I in bits 15:0, both two's complement. Sample
``n`` of the stream is defined in the Specification, section 4.5.
``dacN_valid`` is high for output samples ``512*d0`` to ``512*d1 - 1`` of each
carrier, where ``d0`` and ``d1`` are the periods, counted from the first start,
at which its ``car_run`` rises and falls, and low otherwise.

From release 1.3 the antenna's ``OUTPUT_FORMAT`` register (section 6.4) sets
the format that the partition holds (Specification, section 4.7). Bit 0 sends
each of I and Q in offset binary, its most significant bit inverted. Bit 1
swaps the lanes: I in bits 31:16 and Q in bits 15:0. A held format changes
only while ``dacN_valid`` is low and no carrier of the antenna runs, so a run
is sent in one format. ``dacN_data`` is defined in every cycle:

- while ``dacN_valid`` is high, the sample in the held format;
- while ``dacN_valid`` is low, the zero of the held format, ``0x00000000``
  (two's complement) or ``0x80008000`` (offset binary);
- after any ``rst_dsp_n``, ``0x00000000`` until the format is loaded in the
  antenna's next lead-in, also when ``OUTPUT_FORMAT`` holds offset binary. An
  antenna that never starts keeps ``0x00000000``.

The transmit block must therefore send its own idle code while ``dacN_valid``
is low, and take ``dacN_data`` only while ``dacN_valid`` is high. Release 1.2
has no ``OUTPUT_FORMAT`` and sends zero while ``dacN_valid`` is low.

Sample 0 is launched at the 32nd ``clk_dsp`` edge after the boundary at which
the antenna's first carrier enters ``run``, and sample ``n`` at edge
``32 + n``. ``dacN_valid`` falls at the 32nd edge after the boundary at which
the last carrier leaves ``drain``. Antennas whose carriers start at one
boundary deliver their samples in the same cycles.

A realignment stops every carrier in mid-period. From the fifth ``clk_dsp``
edge after the strobe edge, HB3 takes zero in place of every combined I and Q
value. It takes the I value of combined sample ``m`` at edge ``28 + 2m`` after
the boundary at which the antenna's first carrier entered ``run`` and the Q
value one edge later, so the Q value of one sample can be zeroed alone. The
samples keep their numbering and timing, and ``dacN_valid`` falls at the 35th
edge after the strobe edge, whatever ``RELEASE_OFFSET`` is and whether or not
a carrier starts a new lead-in at boundary 0. A dsp reset sets ``dacN_valid``
and ``dacN_data`` low at once.

6 Register ring
===============

6.1 Packets
-----------

The ring carries six-byte packets on ``ring_in_data`` with ``ring_in_valid``
high in six consecutive cycles, and at least one idle cycle between packets. It
passes node 0 in the top and then nodes 1 to 4 in partitions 0 to 3, one
``clk_ring`` cycle a node, and leaves on ``ring_out_data``. The packet bytes
are given in the following table.

=====  ===============================================================
Byte   Contents
=====  ===============================================================
0      bit 7 read (1) or write (0), bits 6:3 zero, bits 2:0 node number
1      bit 7 done, bits 6:0 register address
2..5   data, most significant byte first
=====  ===============================================================

The addressed node sets the done bit and, for a read, replaces the data bytes
with the register's value. Bits 6:3 of byte 0 are ignored. A write to a
read-only register or an unmapped address is marked done and changes nothing,
and a read of an unmapped address returns zero. Packets for other nodes,
including node numbers 5 to 7, pass unchanged.

A packet shorter than six bytes passes through with its own length and writes
nothing. Its done bit is set as for a full packet once its address byte reaches
the addressed node, and a short read has the data bytes that it carries
replaced. Longer packets are not allowed. Bytes of a packet that began while the
ring was in reset are not passed on.

6.2 Timing
----------

Node 0 takes each byte from ``ring_in_data`` at a rising edge of ``clk_ring``,
node ``k`` takes it ``k`` edges later, and node 4 launches it on
``ring_out_data`` at the fourth edge after the one at which node 0 took it. A
packet therefore leaves in six consecutive cycles, as it arrived. A read
returns the register's value at the edge at which its node takes the address
byte. A write changes the register at the edge after the one at which its node
takes the last byte, so a write and a read of one register in consecutive
packets are taken in order.

6.3 Node 0 registers
--------------------

Node 0 registers are given in the following table. Every register resets to
zero, and the column Reset names the reset pin that clears it.

=======  ================  ====  ======  ==========  ====================================
Address  Name              Bits  Access  Reset       Meaning
=======  ================  ====  ======  ==========  ====================================
0x00     CARRIER_ENABLE    8     rw      rst_ring_n  bit 2a+c enables antenna a carrier c
0x01     RELEASE_OFFSET    9     rw      rst_ring_n  cycles, 0 to 511
0x02     SCHEDULER_STATUS  28    ro      rst_dsp_n   bit 0 aligned, bits 27:16 index
0x03     FRAMES_ACCEPTED   16    ro      rst_fh_n    complete frames, wraps
0x04     DROPS_WINDOW      16    ro      rst_fh_n    window drops, wraps
0x05     DROPS_TRUNCATED   16    ro      rst_fh_n    truncated frames, wraps
0x06     DROPS_REPEAT      16    ro      rst_fh_n    repeats of a written slot, wraps
0x07     PAIRS_MUTED       16    ro      rst_dsp_n   muted pairs, wraps
=======  ================  ====  ======  ==========  ====================================

Bits above a register's width read as zero, and a write ignores them.
Addresses 0x08 to 0x7F are unmapped. The drops and muted pairs that the
counters count are defined in the Specification, sections 2.1 and 3.3.

``CARRIER_ENABLE`` and ``RELEASE_OFFSET`` reach ``clk_dsp`` as whole words
(Specification, section 5.3). ``CARRIER_ENABLE`` acts at period boundaries
(Specification, section 3.2).

``RELEASE_OFFSET`` must be written at least 1 us before the strobe that it is
meant for. An alignment keeps the value taken at its strobe, but every later
strobe is checked against the current value, so a change while the scheduler
is aligned makes the next radio frame's strobe realign.

``SCHEDULER_STATUS`` follows the scheduler's aligned flag and period index
within 0.5 us. Bits 27:16 keep the last index while bit 0 is low. The counters follow their events within three ``clk_ring``
cycles. The pairs muted at one boundary reach ``PAIRS_MUTED`` within 18
``clk_dsp`` cycles of the boundary, plus those three cycles.

6.4 Partition node registers
----------------------------

Partition node registers (node 1 + antenna) are given in the following table.
Every register resets to zero.

=======  ================  ====  ======  ==========  ====================================
Address  Name              Bits  Access  Reset       Meaning
=======  ================  ====  ======  ==========  ====================================
0x00     NCO_FREQ0         32    rw      rst_ring_n  carrier 0 frequency word
0x01     NCO_PHASE0        32    rw      rst_ring_n  carrier 0 phase word
0x02     GAIN0             16    rw      rst_ring_n  carrier 0 gain, 0x4000 unity
0x03     OUTPUT_FORMAT     2     rw      rst_ring_n  bit 0 offset binary, bit 1 I/Q swap
0x04     NCO_FREQ1         32    rw      rst_ring_n  carrier 1 frequency word
0x05     NCO_PHASE1        32    rw      rst_ring_n  carrier 1 phase word
0x06     GAIN1             16    rw      rst_ring_n  carrier 1 gain
0x08     ANTENNA_STATUS    4     ro      both        bits 1:0 car_run, bits 3:2 words held
=======  ================  ====  ======  ==========  ====================================

Bits above a register's width read as zero, and a write ignores them.
Addresses 0x07 and 0x09 to 0x7F are unmapped (0x03 too in release 1.2, which
has no ``OUTPUT_FORMAT``). The words take effect only at a carrier start
(Specification, section 5.4). ``OUTPUT_FORMAT`` is never held: a write always
changes the register, and reads back at once. The partition takes the new
format only while the antenna is stopped and its gate open, as the
Specification, section 4.7, gives: in the next lead-in after a write while the
antenna is stopped, and after the output has ended for a write while a
carrier runs or drains.

Bits 1:0 of ``ANTENNA_STATUS`` are the partition's ``car_run`` registers,
synchronised into ``clk_ring``, and follow them within three ``clk_ring``
cycles. Bit ``2+c`` is high while the words of carrier ``c`` are held
for its lead-in fetch. The hold starts between 50 and 160 ns after the boundary
at which the carrier enters ``lead`` and ends within 1.2 us of it. Both
``rst_dsp_n`` and ``rst_ring_n`` clear the register.

7 Partition ports
=================

The ports of ``duc_antenna`` are given in the following table. The release
stream carries the codes of one release (Specification, section 3.3).

===============  =====  ===  ==========  ==============================================
Port             Width  Dir  Clock       Meaning
===============  =====  ===  ==========  ==============================================
clk_dsp          1      in               antenna-gated clk_dsp
clk_ring         1      in               ring clock
rst_dsp_n        1      in   clk_dsp     clk_dsp reset, synchronised in the top
rst_ring_n       1      in   clk_ring    clk_ring reset, synchronised in the top
rel_valid        1      in   clk_dsp     a code is present
rel_code         4      in   clk_dsp     the code (zero when muted)
rel_stream       1      in   clk_dsp     0 = I, 1 = Q
rel_carrier      1      in   clk_dsp     carrier 0 or 1
rel_first        1      in   clk_dsp     first code of the frame (the first four cycles)
rel_mute         1      in   clk_dsp     the pair is muted
car_run          2      in   clk_dsp     carrier runs
car_lead         2      in   clk_dsp     carrier lead-in
nco_base         32     in   clk_dsp     NCO step count of the coming boundary
dac_data         32     out  clk_dsp     {Q, I}, as ``dacN_data``
dac_valid        1      out  clk_dsp     as ``dacN_valid``
ring_in_data     8      in   clk_ring    ring from the previous node
ring_in_valid    1      in   clk_ring
ring_out_data    8      out  clk_ring    ring to the next node
ring_out_valid   1      out  clk_ring
node_id          3      in   static      strap, 1 + antenna index
scan_en          1      in   static
scan_mode        1      in   static
scan_in          5      in   shift       four clk_dsp chains, one clk_ring chain
scan_out         5      out  shift
===============  =====  ===  ==========  ==============================================

The top launches every input on the rising edge of its clock, and the
partition registers each one at its pins. ``rel_*``, ``car_run``, ``car_lead``
and ``nco_base`` come from registers of the top beside the partition.
``car_run``, ``car_lead`` and ``nco_base`` pass one register stage there
(Specification, section 3.5), so they change at the boundary edge and at the
edge after the one at which a realignment acts. ``nco_base`` is
``256*(k+1) mod 2^32`` from boundary ``k`` to boundary ``k+1``, and zero from
the edge after a realignment acts, or from a dsp reset, until boundary 0 comes.
The release stream carries one code a cycle from the sixth edge after the
boundary.
``rst_dsp_n`` and ``rst_ring_n`` are asserted asynchronously with their top
pins and released at a rising edge of their clocks. The partition's
``clk_dsp`` stops while the antenna gate is closed (Specification, section
3.4).

8 Resets
========

8.1 Length and first transfers
------------------------------

Every reset pin must be held low for at least 200 ns (4 ``clk_ring`` cycles),
which covers every synchroniser and handshake that it must clear. A domain
leaves reset at the second or third rising edge of its clock after its pin
rises. A transfer that begins at the first rising edge after the pin rises is
ignored, one that begins at the fifth or a later edge is accepted, and between
them either outcome is allowed. The transfers are a frame (from its header), a
ring packet (from its first byte) and a strobe edge. An ignored frame or ring
packet is ignored whole. No port takes a transfer while its domain is in
reset.

8.2 Effects at the ports
------------------------

The effect of each reset alone is given in the following table. Resets applied
together have the effects of each.

===========  ====================================================================
Reset        Effect
===========  ====================================================================
rst_dsp_n    ``dacN_valid`` and ``dacN_data`` go low at once, and the held output
             format returns to the reset format until the next lead-in. The scheduler is
             unaligned with every carrier ``off``, and buffered frames are lost.
             Frames, including one in progress, are dropped as window drops
             until the receiver holds the index of the next alignment.
             ``SCHEDULER_STATUS`` and ``PAIRS_MUTED`` read zero. The ring
             registers keep their values. Enabled carriers restart at boundary 0
             after the next strobe with a fresh lead-in, which fetches their
             words again.
rst_fh_n     Fronthaul words are ignored, and a frame in progress is lost without
             a count. Every slot table is cleared, so buffered frames are lost and
             their pairs are muted and counted. ``FRAMES_ACCEPTED`` and the drop
             counters read zero. The written records are cleared, so a frame
             sent again after the reset is taken. The receiver keeps its index,
             so the window stays open.
rst_ring_n   ``ring_out_valid`` is low and ring bytes are ignored. Every ring
             register returns to zero (``OUTPUT_FORMAT`` too, which the
             partition takes at its next load), so running carriers stop in order
             through ``drain`` and a carrier in ``lead`` goes to ``off``. If
             ``RELEASE_OFFSET`` was not zero, the next strobe edge realigns
             unless it is written back first. ``SCHEDULER_STATUS`` and every
             counter keep their values.
===========  ====================================================================

9 Requests that meet
====================

The outcome of every case in which two requests meet on one address or
resource is given in the following table. Where the order is free, either
outcome is correct.

==================================  ===========================================
Case                                Outcome
==================================  ===========================================
Ring write and read of one          Taken in order. The read returns the
register in consecutive packets     written value.
Ring write to a carrier's NCO       Not applied, and the done bit stays clear,
words or gain while they are held   so the host can write again after the hold.
for a lead-in                       A write whose address byte passed its node
                                    before the hold began is applied, and the
                                    acknowledge waits for it, so the fetch
                                    takes its value. At the start of the hold
                                    either can happen, and the done bit tells
                                    which did.
Write to ``CARRIER_ENABLE`` close   A write that takes effect at node 0 more
to a boundary                       than 7 ``clk_dsp`` cycles before a boundary
                                    acts at that boundary. One that takes
                                    effect less than 3 cycles before it acts at
                                    the next boundary. Between them the order
                                    is free.
Enable cleared and set within one   The carrier stops, stays ``off`` for at
period                              least one period and restarts with a fresh
                                    lead-in.
Carrier stopped during its lead-in  Goes to ``off`` at the boundary instead of
                                    ``run``, so no pair of it is released.
Frame completing as ``rst_dsp_n``   The receiver handles each payload word at
falls                               the ``clk_fh`` edge after the one that
                                    takes it. A frame whose last word is
                                    handled 8 ns or more after the pin falls
                                    is counted as a window drop, and one whose
                                    last word is handled 2 ns or more before
                                    the pin falls is counted in
                                    ``FRAMES_ACCEPTED``. Between them the order
                                    is free. Either way the dsp reset clears
                                    its slot.
Frame completing as its slot is     A frame whose last payload word is taken at
released                            least 8 ``clk_dsp`` cycles (65 ns) before
                                    the boundary is released there. One whose
                                    last word is taken less than 5 cycles
                                    (41 ns) before it, or later, is too late.
                                    ``FRAMES_ACCEPTED`` counts it, the slot
                                    table refuses it and its pair is muted.
                                    Between them the order is free.
Frame for a slot that a release is  Cannot be accepted, because its sequence
reading                             is then 16 periods ahead.
Repeat of a written slot            Dropped and counted in ``DROPS_REPEAT``.
                                    The frame written first is kept.
Frame in progress when the          Dropped and counted in ``DROPS_WINDOW``.
receiver's aligned flag falls       Its remaining words are not written.
Header in the cycle in which the    The frame in progress counts in
aligned flag falls                  ``DROPS_TRUNCATED``, and the new header is
                                    dropped as a window drop. At the pins the
                                    order of the header and the fall is free.
Completion during a realignment     The slot table refuses it, since the
                                    scheduler is unaligned.
                                    ``FRAMES_ACCEPTED`` counts the frame.
Expected strobe during a release    Changes nothing. The release and the NCO
                                    step count continue.
Moved strobe during a release       Realigns. The release stops, every carrier
                                    goes to ``off`` and the slot tables are
                                    cleared.
Strobe that realigns on a boundary  The realignment takes the place of the
                                    boundary, which releases nothing.
Write to ``RELEASE_OFFSET`` close   A write that takes effect less than 1 us
to a strobe                         before a strobe edge may or may not apply
                                    to that strobe.
Read of a counter as it steps       Returns the count before or after the
                                    step, never a mixture of the two.
Read of ``SCHEDULER_STATUS`` as     Returns the old or the new value.
the scheduler changes
fh reset during a frame             The frame is lost and not counted.
fh reset at a boundary              The slot tables are read in the cycles
                                    after the boundary. If ``rst_fh_n`` falls
                                    before the boundary edge or less than one
                                    ``clk_dsp`` cycle after it, that
                                    boundary's pairs are muted and counted. If
                                    it falls two or more cycles after it, they
                                    are released. Between them the order is
                                    free.
dsp reset during a frame            The frame is dropped as a window drop.
Ring reset during a packet          The packet is lost. Bytes that left node 4
                                    before the reset come out as a shorter
                                    packet, and the rest are not passed on. Its
                                    write takes effect only if it completed
                                    before the reset.
Ring reset during a lead-in fetch   The enable is cleared, so the carrier goes
                                    to ``off`` at the boundary.
==================================  ===========================================
