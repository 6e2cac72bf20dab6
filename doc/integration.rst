.. ---------------------------------------------------------------
.. integration.rst
.. Notes for chip integration
.. ---------------------------------------------------------------

===================
Integration Notes
===================

1 Placement in the chip
=======================

Caracara-DUC is an L-shaped hard block that wraps the fronthaul PHY, which
sits in the notch at the north-east corner. The fronthaul pins and ``clk_fh``
lie on the notch's two inner edges against the PHY, the four DAC buses on the
south edge towards the JESD204B transmit block, ``clk_dsp`` at the south
edge's midpoint, and the register ring, frame strobe, resets and the top's
scan pins on the west edge. The block routes signals on Metal1 to TopMetal1,
so chip-level signal routing must stay off the block below TopMetal2. The
supplies are taken on TopMetal2 straps, which chip-level power must join.
The outline and pin sides are given in ``floorplan.rst``.

2 Clocks
========

``clk_dsp`` comes from the chip's sample-clock distribution and drives the
block's own trunk from its pin. The insertion delay from the pin to the
block's registers is at most 5.1 ns at the slow corner. ``clk_fh`` is the PHY's
recovered word clock and ``clk_ring`` comes from the ring's clock pin. The
three clocks are asynchronous to each other.

The DAC buses are budgeted at 3.7 ns of output delay against the mean arrival
of ``clk_dsp`` at the block's registers, as the specification's limits state.
A receiver that is clocked straight from the chip's distribution, without the
block's insertion delay, sees the DAC data that much later. The JESD204B
transmit block's clock must therefore be balanced to the block's insertion
delay, or the chip must budget the DAC path against the ``clk_dsp`` pin. A
check of the DAC outputs against the pin is planned once the clock tree
exists (case S3 of ``design_review.rst``).

3 Resets and start-up
=====================

Each clock has its own active-low reset, which may be asserted at any time
and in any order and must be held low for at least 200 ns. A typical start-up
is:

1. Release the three resets with their clocks running.
2. Write each carrier's ``NCO_FREQn``, ``NCO_PHASEn`` and ``GAINn`` to its
   partition's ring node and ``RELEASE_OFFSET`` to node 0.
3. Send the frame strobe. The scheduler aligns, and frames 1 to 15 periods
   ahead of the released period are taken from then on.
4. Set the carriers' bits in ``CARRIER_ENABLE``. Each enabled carrier runs a
   lead-in period, in which it fetches its words, and starts at the next
   period boundary.

A retune is a stop and a start: clear the carrier's enable, write the new
words and set the enable again. The words take effect only at the carrier's
next start. The ring packets and registers are given in ``interface.rst``.

4 Scan
======

Every flop is on a scan chain of its own clock domain. The block has 24
chains on ``scan_in`` and ``scan_out``: bits ``5a`` to ``5a+3`` are partition
``a``'s ``clk_dsp`` chains and bit ``5a+4`` its ``clk_ring`` chain, bits 20 and
21 the top's ``clk_dsp`` chains, bit 22 its ``clk_fh`` chain and bit 23 its
``clk_ring`` chain. In shift mode (``scan_mode`` and ``scan_en`` high) the
three clock pins run at 25 MHz, every clock gate is held open and the reset
pins drive the flops' resets directly. ``scan_mode`` must be low in functional
operation.

5 Hand-off views
================

Each level is handed over as GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and SDC for the modes ``func`` and ``shift``, with the
clock-tree report. The make targets that build them are listed in the README.
Until the block is signed off, the figures in the views are those of the run
named in the README and are not final.
