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
and high in shift mode. Bits ``5a+4 : 5a`` of ``scan_in`` and ``scan_out`` are
partition ``a``'s chains and bits 23:20 the top's own chains.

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
at which it is first sampled high after being sampled low. The period
boundaries that follow a strobe edge, and the edges that realign, are given in
the Specification, section 3.1.

5 DAC outputs
=============

``dacN_data`` carries one sample of antenna ``N`` a cycle, with Q in bits 31:16
and I in bits 15:0, both two's complement. Sample ``n`` of the stream is
defined in the Specification, section 4.5. ``dacN_valid`` is high for output
samples ``512*d0`` to ``512*d1 - 1`` of each carrier, where ``d0`` and ``d1``
are the periods, counted from the first start, at which its ``car_run`` rises
and falls, and low otherwise. ``dacN_data`` is zero when ``dacN_valid`` is
low.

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
with the register's value. A write takes effect when its last byte passes. A
write to a read-only register or an unmapped address is marked done and
changes nothing, and a read of an unmapped address returns zero. Packets for
other nodes pass unchanged. A packet shorter than six bytes writes nothing, and
longer packets are not allowed. Bytes of a packet that began while the ring was
in reset are not passed on.

6.2 Node 0 registers
--------------------

Node 0 registers are given in the following table. Every register resets to
zero.

=======  ======================  ====  ======  ====================================
Address  Name                    Bits  Access  Meaning
=======  ======================  ====  ======  ====================================
0x00     CARRIER_ENABLE          8     rw      bit 2a+c enables antenna a carrier c
0x01     RELEASE_OFFSET          9     rw      cycles, Specification 3.1
0x02     SCHEDULER_STATUS        28    ro      bit 0 aligned, bits 27:16 index
0x03     FRAMES_ACCEPTED         16    ro      complete frames, wraps
0x04     DROPS_WINDOW            16    ro      Specification 2.1, wraps
0x05     DROPS_TRUNCATED         16    ro      wraps
0x06     DROPS_REPEAT            16    ro      wraps
0x07     PAIRS_MUTED             16    ro      Specification 3.3, wraps
=======  ======================  ====  ======  ====================================

``RELEASE_OFFSET`` must be written at least 1 us before the strobe that it is
meant for.

6.3 Partition node registers
----------------------------

Partition node registers (node 1 + antenna) are given in the following table.
Every register resets to zero.

=======  ======================  ====  ======  ====================================
Address  Name                    Bits  Access  Meaning
=======  ======================  ====  ======  ====================================
0x00     NCO_FREQ0               32    rw      carrier 0 frequency word
0x01     NCO_PHASE0              32    rw      carrier 0 phase word
0x02     GAIN0                   16    rw      carrier 0 gain, 0x4000 unity
0x04     NCO_FREQ1               32    rw      carrier 1
0x05     NCO_PHASE1              32    rw
0x06     GAIN1                   16    rw
0x08     ANTENNA_STATUS          4     ro      bits 1:0 car_run, bits 3:2 words held
=======  ======================  ====  ======  ====================================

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
car_run          2      in   clk_dsp     carrier runs, one cycle early
car_lead         2      in   clk_dsp     carrier lead-in, one cycle early
nco_base         32     in   clk_dsp     NCO step count of the coming boundary
dac_data         32     out  clk_dsp     {Q, I}
dac_valid        1      out  clk_dsp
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

8 Resets
========

Every reset pin must be held low for at least 200 ns (4 ``clk_ring`` cycles),
which covers every synchroniser and handshake that it must clear. A domain
leaves reset at the second or third rising edge of its clock after its pin
rises. A transfer that begins at the first rising edge after the pin rises is
ignored, one that begins at the fifth or a later edge is accepted, and between
them either outcome is allowed. An ignored frame or ring packet is ignored
whole.

The effect of each reset alone is given in the following table.

===========  ====================================================================
Reset        Effect
===========  ====================================================================
rst_dsp_n    Clears the scheduler (unaligned, every carrier ``off``), the slot
             tables, the readers and the partitions' ``clk_dsp`` logic.
             ``dacN_valid`` and ``dacN_data`` are low. Frames are dropped until
             the scheduler is aligned again. Carriers restart after the next
             strobe with a fresh lead-in, which fetches their words again.
rst_fh_n     Clears the receiver, its written records and its drop counters.
             Every slot table is cleared, so buffered frames are lost and their
             periods are muted.
rst_ring_n   Clears every ring node, so ``CARRIER_ENABLE`` and every NCO word and
             gain return to zero. Running carriers stop in order through
             ``drain``. The ring output is idle during the reset.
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
Ring write to a carrier's NCO       Not applied and not marked done, so the
words or gain while they are held   host sees the done bit clear and can write
for a lead-in                       again after the hold. A write marked done
                                    before the hold takes effect before the
                                    acknowledge, so the fetch gets its value.
Frame completing as its slot is     An event that arrives in the cycle of the
released                            slot's release is lost and the pair is
                                    muted. Near the boundary the order of the
                                    completion and the release is free.
Repeat of a written slot            Dropped and counted in ``DROPS_REPEAT``.
                                    The frame written first is kept.
Expected strobe during a release    Changes nothing. The release continues.
Moved strobe during a release       Realigns. Every carrier goes to ``off``,
                                    the slot tables are cleared and the
                                    release is not completed.
Carrier stopped during its lead-in  Goes to ``off`` at the boundary instead of
                                    ``run``, so no pair of it is released.
Enable cleared and set within one   The carrier stops, stays ``off`` for at
period                              least one period and restarts with a fresh
                                    lead-in.
Frame in progress when the          Dropped and counted in ``DROPS_WINDOW``.
receiver's aligned flag falls       Its remaining words are not written.
Header in the cycle in which the    The frame in progress counts in
aligned flag falls                  ``DROPS_TRUNCATED``. The new header is
                                    dropped as a window drop.
==================================  ===========================================
