.. ---------------------------------------------------------------
.. integration.rst
.. Notes for chip integration
.. ---------------------------------------------------------------

==============================
Caracara-DUC Integration Notes
==============================

Caracara-DUC is an L-shaped hard block that wraps the fronthaul PHY, which
sits in the notch at the north-east corner. It takes fronthaul words on the
notch's two inner edges, drives four DAC buses from the south edge towards the
JESD204B transmit block, and talks to the host through a register ring on the
west edge. The block holds one top level (``caracara_duc``) and four copies of
the hardened partition ``duc_antenna``, whose layouts are streamed into the
block's own, so the chip sees one macro.

Every figure below names the run that made it. The outline, pin, strap, clock
and port timing tables are generated from a run's final top database by
``scripts/integration_figures.tcl`` (``make integration-figures``), the spare
cell tables from the final databases of both levels by
``scripts/spare_table.tcl`` (``make spare-table``), and the other figures are
taken from the records of the same run.

1 Outline and pins
==================

1.1 Outline
-----------

The block's outline is an L. Its bounding box is about 1.6 times as wide as
it is high, and the notch takes the north-east quarter. The notch holds no
cell and no wire of the block. The outline of release 1.5 is release 1.3's,
with partitions of 996.96 by 1,236.06 um and a bounding box of 4,098.72 by
2,562.84 um, and every pin lies where release 1.3 put it. From release 1.5 on
the outline is a fixed input of the flow and does not change between
releases.

Release 1.5 withdraws release 1.4's outline change. In release 1.4 the
partitions were one site (0.48 um) narrower, so the bounding box was
4,096.80 um wide and the pins on the south edge and on the notch's south edge
lay up to 1.44 um further west. A chip floorplan made for release 1.4 must
move its connections to those pins back east by the same amounts. The west
edge and the height are the same in all three releases.

.. include:: integration_figures.rst
   :start-after: .. part outline
   :end-before: .. end of part

1.2 Pins
--------

Signal pins lie on the south edge (DAC buses, ``clk_dsp`` and the partitions'
scan chains), on the notch's south and west edges (fronthaul words and
``clk_fh``) and on the west edge (ring, frame strobe, resets, ``clk_ring`` and
the top's scan pins). Each DAC bus lies under its own partition, and
``clk_dsp`` enters at the south edge's midpoint. Pins on horizontal edges are
on Metal4 and pins on vertical edges on Metal3, and each pin shape straddles
the outline. The ports themselves are specified in the Caracara-DUC
Interface, section 2.

.. include:: integration_figures.rst
   :start-after: .. part pins
   :end-before: .. end of part

1.3 Keep-outs
-------------

The block routes its signals on Metal1 to TopMetal1 over the whole L and
carries its supplies on TopMetal2. Chip-level signals must therefore not cross
the L below TopMetal2, and a chip-level line on TopMetal2 over the L must keep
the spacing of section 1.4 to the block's straps. The notch is declared as an
obstruction so that the block's own tools leave it empty. It is free for the
PHY and for chip wiring.

.. include:: integration_figures.rst
   :start-after: .. part keepouts
   :end-before: .. end of part

1.4 Supply straps
-----------------

The supplies ``VDD`` and ``VSS`` are taken on horizontal TopMetal2 straps,
which are also the block's supply pins. Below the notch they span the whole
width of the L, and level with the notch only its west half. The chip's grid
must join every strap. Every strap is narrower than 5 um, so TM2.bR does not apply
between them, and a wider chip-level line beside a strap for more than 50 um
must keep 5 um from it.

.. include:: integration_figures.rst
   :start-after: .. part straps
   :end-before: .. end of part

2 Clocks
========

``clk_dsp`` (122.88 MHz) comes from the chip's sample-clock distribution and
drives the block's own trunk from its pin. ``clk_fh`` (61.44 MHz) is the PHY's
recovered word clock and ``clk_ring`` (20 MHz) comes from the ring's clock
pin. The three clocks are asynchronous to each other.

Port budgets of both levels count from the mean ``clk_dsp`` arrival at each
level's registers, near which its port registers must lie, as the sign-off
command does for a block. The chip's sample-clock distribution must deliver
the JESD204B transmit block's capture clock at the block's mean ``clk_dsp``
arrival of the table below, at the slow and at the fast corner. Only with that
balance does the DAC output delay of 3.7 ns hold. The table also gives the
time after the ``clk_dsp`` pin edge by which DAC data is valid at the pins,
and the earliest time at which it changes, which is what a receiver clocked
straight from the distribution sees. The insertion delay and the skew are
judged over every ``clk_dsp`` flop of the top and the partitions.

.. include:: integration_figures.rst
   :start-after: .. part clocks
   :end-before: .. end of part

In run 23 (``6d46548``) the skew over every ``clk_dsp`` flop is 0.511 ns at
the slow corner and 0.238 ns at the fast one, within the specification's
0.8 ns. The project's clock-tree report (``make clock-report``), on the flow's
own extraction and with the partitions' extracted views of section 10, gives an
insertion delay of 3.977 ns against its limit of 5.1 ns, partition clock ports
within 0.083 ns of each other and 94.5% of the 12,828 ``clk_dsp`` flops behind
a clock gate, the 256 spare flops counted. Every pin of every tree of both
levels, ``clk_fh`` and ``clk_ring`` included, meets the clock-path slew limit
of 0.200 ns at slow and 150 ps at typical. The worst pins of the top are leaf
clock pins and the buffer outputs that drive them, at 0.174 ns (``clk_dsp``),
0.163 ns (``clk_fh``) and 0.170 ns (``clk_ring``) at slow, and 0.109, 0.105
and 0.107 ns at typical. The worst pin of the partition is a ``clk_dsp`` clock
pin, at 0.159 ns at slow and 0.102 ns at typical. ``clk_fh`` and ``clk_ring``
have no insertion or skew target.

The registers between the two rows of frame buffers are clocked from band
trunks: each ``clk_dsp`` branch with registers there runs from beside its
gate up past the east end of the rows and west along the middle of the band,
with taps every 250 um, so that no leaf net crosses a row of frame buffers.
``clk_fh`` has a band trunk of its own from beside its pin, and its registers
under the lower row hang on a separate chain. Every net of the ``clk_fh`` and
``clk_ring`` trees with loads more than 400 um away is buffered every 200 um.
A leaf that needs delay to reach the partitions' insertion takes it from a
chain of ``sg13g2_buf_1``, whose delay follows the rest of the tree across
corners. ``clk_ring``'s top registers are balanced to the partitions' ring
registers, about 6.9 ns after the pin at slow in run 17.

In shift mode the three clock pins run at 25 MHz (section 6).

2.1 Change from release 1.3
---------------------------

The clock trees of both levels were rebuilt for power in release 1.4, and the
mean ``clk_dsp`` arrival at the registers moved earlier. In run 17 it is
3.588 ns at the slow corner and 1.500 ns at the fast one, against release
1.3's published 3.943 ns and 1.701 ns, that is 0.355 ns and 0.201 ns earlier.
This is an interface change of release 1.4 against release 1.3. The chip's
sample-clock distribution must balance the JESD204B transmit block's capture
clock and the launch of ``frame_strobe`` to the new figures, because a chip
balanced to release 1.3 would capture the DAC buses and launch the strobe
later than the block's budgets assume by those amounts.

The budgets themselves are unchanged. DAC data still has 3.7 ns of output
delay and ``frame_strobe`` 4.1 ns of input delay, both counted from the mean
arrival, and only their windows at the pins move. These windows are
recomputed in section 3's table. The ``clk_fh`` and ``clk_ring`` trees moved as
well, so the fronthaul input window referred to the ``clk_fh`` pin and the
ring windows referred to the ``clk_ring`` pin change with them. Their budgets
are unchanged too.

The figures of both releases are given side by side in the following table,
by release and corner, in ns after the edge at the clock pin. Release 1.3's
are those of run 11 (``646b258``), since release 1.3 kept release 1.2's top
and the partition's tree, and release 1.4's are those of run 17
(``333ced3``). A window runs from the earliest change to the latest valid time
of the data at the pin, over every port of the group.

=============================================  ===============  ===============  ===============  ===============
Figure                                         1.3, slow        1.4, slow        1.3, fast        1.4, fast
=============================================  ===============  ===============  ===============  ===============
``clk_dsp`` mean arrival at the registers      3.943            3.588            1.701            1.500
DAC data valid after the ``clk_dsp`` pin edge  5.634            5.625            2.397            2.324
DAC data held after the ``clk_dsp`` pin edge   4.547            4.365            1.970            1.848
``frame_strobe`` input window                  3.686 to 8.174   3.332 to 7.782   1.603 to 5.872   1.400 to 5.648
``clk_fh`` mean arrival at the registers       1.564            1.980            0.676            0.797
``fh_*`` input window                          1.482 to 7.338   1.768 to 7.654   0.631 to 6.397   0.719 to 6.495
``clk_ring`` mean arrival at the registers     4.638            6.611            2.053            2.670
``ring_in_*`` input window                     4.404 to 29.867  6.271 to 31.931  1.954 to 27.160  2.532 to 27.798
``ring_out_*`` output window                   6.767 to 7.884   8.773 to 10.361  2.926 to 3.368   3.454 to 4.048
=============================================  ===============  ===============  ===============  ===============

2.2 Change from release 1.4
---------------------------

In run 21 (``2e79a82``), the release run of release 1.5, the mean ``clk_dsp``
arrival at the registers is 3.418 ns at the slow corner and 1.433 ns at the
fast one, against release 1.4's published 3.588 ns and 1.500 ns, that is
0.170 ns and 0.067 ns earlier (run 20: 3.416 and 1.432 ns). The slow figure lies outside the 0.1 ns to
which release 1.5 was to hold it, so this is an interface change of release
1.5 against release 1.4. The chip balances the JESD204B transmit block's
capture clock and the launch of ``frame_strobe`` to the new figures, and the
DAC windows of the table in section 2.1 move with them. The top's leaves are
now balanced leaf by leaf and none aims later than 3.65 ns at slow, which
brought the latest top register from 3.952 ns (run 17) to 3.823 ns. The
balance aims at the top's own registers, while the mean above is taken over
every clock sink of the level, so it fell further than the balance saw. The
spare flops of section 7 are counted as sinks. The budgets are unchanged, and
the windows at the pins move as given in the following table, by release and
corner, in ns after the edge at the clock pin. Release 1.4's figures are those
of run 17 (``333ced3``) and release 1.5's those of run 21 (``2e79a82``).

=============================================  ===============  ===============  ===============  ===============
Figure                                         1.4, slow        1.5, slow        1.4, fast        1.5, fast
=============================================  ===============  ===============  ===============  ===============
``clk_dsp`` mean arrival at the registers      3.588            3.418            1.500            1.433
DAC data valid after the ``clk_dsp`` pin edge  5.625            5.755            2.324            2.372
DAC data held after the ``clk_dsp`` pin edge   4.365            4.362            1.848            1.851
``frame_strobe`` input window                  3.332 to 7.782   3.313 to 7.762   1.400 to 5.648   1.377 to 5.622
``clk_fh`` mean arrival at the registers       1.980            1.816            0.797            0.736
``fh_*`` input window                          1.768 to 7.654   1.740 to 7.623   0.719 to 6.495   0.707 to 6.481
``clk_ring`` mean arrival at the registers     6.611            6.651            2.670            2.683
``ring_in_*`` input window                     6.271 to 31.931  6.348 to 32.017  2.532 to 27.798  2.554 to 27.823
``ring_out_*`` output window                   8.773 to 10.361  8.681 to 10.169  3.454 to 4.048   3.428 to 3.989
=============================================  ===============  ===============  ===============  ===============

2.3 Release 1.6
---------------

Release 1.6 lays the top out again with two changed crossings (section 5) and
keeps release 1.5's partition. In run 23 (``6d46548``) the mean ``clk_dsp``
arrival at the registers is 3.407 ns at slow and 1.428 ns at fast, 0.011 ns
and 0.005 ns earlier than release 1.5's published 3.418 ns and 1.433 ns, so a
chip balanced to release 1.5 needs no change. The DAC data are valid
5.735 ns and 2.366 ns after the ``clk_dsp`` pin edge, against 5.755 ns and
2.372 ns. The ``clk_fh`` mean arrival rose by 0.105 ns at slow to 1.921 ns,
and the fronthaul input windows moved with it, by 0.040 to 0.044 ns at slow
and 0.015 to 0.017 ns at fast. The ``frame_strobe`` window opens and closes
0.100 ns and 0.111 ns earlier at slow (3.213 to 7.651 ns) and 0.038 ns and
0.042 ns earlier at fast (1.339 to 5.580 ns). The windows of every port are
in the port table of section 3.

3 Port timing
=============

The functional port budgets are those of the Caracara-DUC Interface, section
2. Each counts from the mean arrival of the port's clock at the registers.
Referred to the clock pins, they become windows counted from the edge that
launches the data, which an input must meet and an output delivers.

.. include:: integration_figures.rst
   :start-after: .. part ports
   :end-before: .. end of part

Note that the JESD204B transmit block captures each DAC sample with the next
``clk_dsp`` edge, which reaches it one period after the launching edge plus
the block's mean arrival. The 3.7 ns of the budget cover the route across the
die and the receiver's setup. The reset pins are asynchronous and need no
timing at the chip level beyond their minimum length. The scan pins are
budgeted at 40% of their chain's clock period in functional mode and at 16 ns
in shift mode.

4 Resets
========

Each clock has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchroniser of its domain. The resets may be
asserted at any time and in any order, alone or together. The minimum
lengths are those of the Caracara-DUC Interface, section 8.1. They assume that
all three clocks run while a reset is low, because the dsp and fh resets are
also synchronised into the other domains. The lengths are repeated in the
following table with what each reset clears.

===========  ========  ==========  ==============================================
Pin          Domain    Low for     Clears
===========  ========  ==========  ==============================================
rst_dsp_n    clk_dsp   200 ns      scheduler and alignment, slot tables, carrier
                                   states, partitions' ``clk_dsp`` logic, DAC
                                   outputs
rst_fh_n     clk_fh    200 ns      receiver, written records, slot tables, frame
                                   and drop counters
rst_ring_n   clk_ring  200 ns      ring nodes and every ring register
===========  ========  ==========  ==============================================

A domain leaves reset at the second or third rising edge of its clock after
its pin rises. A frame, ring packet or strobe edge that begins at the fifth
edge or later is taken. The effect of each reset at the ports is given in the
Caracara-DUC Interface, section 8.2. In scan mode the reset pins drive the
flops' resets directly and must be held high while shifting.

5 Start-up and the ring
=======================

The register ring passes node 0 in the top and then nodes 1 to 4 in
partitions 0 to 3, one ``clk_ring`` cycle a node, so a packet leaves
``ring_out_data`` four cycles after it entered ``ring_in_data``. Each packet is
six bytes, and the addressed node marks it done. The packets and registers are
given in the Caracara-DUC Interface, section 6. A typical start-up is:

1. Release the three resets with their clocks running.
2. Write each carrier's ``NCO_FREQn``, ``NCO_PHASEn`` and ``GAINn`` to its
   partition's node and ``RELEASE_OFFSET`` to node 0.
3. Send the frame strobe. The scheduler aligns, and frames 1 to 15 periods
   ahead of the released period are taken from then on.
4. Set the carriers' bits in ``CARRIER_ENABLE``. Each enabled carrier runs a
   lead-in period, in which it fetches its words, and starts at the next
   period boundary.

Release 1.6 takes ``CARRIER_ENABLE`` and ``RELEASE_OFFSET`` into ``clk_dsp``
as whole words, one cycle later than release 1.5, so carriers enabled by one
write start in the same period. A ``CARRIER_ENABLE`` write acts at a boundary
when it takes effect at node 0 more than 7 ``clk_dsp`` cycles before it, and
at the next one when it takes effect less than 3 cycles before it (Interface,
section 9). The receiver takes the scheduler's unaligned status after every
realignment before it takes index 0 of the new alignment, so frames of the old
timeline that arrive in that time are dropped as window drops.

A retune is a stop and a start. The carrier's enable is cleared, the new
words are written and the enable is set again, and the words take effect at
the carrier's next start. A write to a carrier's words during its lead-in is
refused with the done bit clear and must be sent again.

From release 1.3 each partition node also holds ``OUTPUT_FORMAT``, which sets
offset binary and the I/Q lane swap of its antenna's DAC bus. It is written
with the antenna stopped, ahead of step 4, and the partition takes it in the
antenna's next lead-in. A write while a carrier of the antenna runs takes
effect only after the antenna has stopped. ``dacN_data`` is the zero of the
held format while ``dacN_valid`` is low, and ``0x00000000`` after a dsp reset
until the next lead-in, whatever the register holds. The transmit block must
therefore send its own idle code while ``dacN_valid`` is low and take samples
only while it is high. Release 1.2 has no ``OUTPUT_FORMAT`` and sends the
two's-complement format only.

6 Scan
======

Every flop is on a scan chain of its own clock domain, and no chain mixes
clocks. The chains of run 23 (``6d46548``), as traced in the final databases by
the project's scan check, are given in the following table.

==================  ==========  ========  ======================================
``scan_in`` bits    Clock       Flops     Level
==================  ==========  ========  ======================================
5a                  clk_dsp     723       partition ``a`` (0 to 3)
5a+1 to 5a+3        clk_dsp     722 each  partition ``a``
5a+4                clk_ring    262       partition ``a``
20                  clk_dsp     508       top
21                  clk_dsp     508       top
22                  clk_fh      425       top
23                  clk_ring    264       top
==================  ==========  ========  ======================================

``scan_out`` has the same bits. The partition's ten format registers, which
release 1.3 left off the chains, are on them in release 1.4, so each partition
holds 3,151 scan flops against 3,141 and each of its chains is two flops
longer. The top's two ``clk_dsp`` chains hold 37 flops more in release 1.6,
those of the ring word crossings and of the index crossing's acknowledge.

A chain is shifted as follows:

1. Hold ``rst_dsp_n``, ``rst_fh_n`` and ``rst_ring_n`` high.
2. Set ``scan_mode`` and ``scan_en`` high. Every clock gate is then held open
   and every reset comes straight from its pin.
3. Run ``clk_dsp``, ``clk_fh`` and ``clk_ring`` at 25 MHz (40 ns) and shift
   723 cycles to load or unload the longest chain. ``scan_in`` is sampled and
   ``scan_out`` launched on the rising edge of the chain's clock, within the
   shift-mode budget of section 3.

``scan_mode`` and ``scan_en`` must be low in functional operation. In run 23
the scan shift simulation passed its pattern through the five chains of
the partition's final netlist and through all 24 chains of the top's.

The spare flops of release 1.5 (section 7) are on no chain, because they
load nothing. The floorplan check's chain trace names each of them with
that reason, and a fix that uses one puts it on a chain (section 7.3).

7 Spare cells
=============

From release 1.5 on, both levels carry spare cells for fixes in metal only.
They stand in clusters over the areas where each level has registers: a grid
at a pitch of 250 um over the partition's logic band and over the top's
north-west quadrant, and further clusters along the strip under the notch and
at the channel mouths where the top has register stages. Extra clusters stand
beside the partition's DAC output stage and beside the ring node of both
levels, where release 1.3's output format change landed. Macro keep-outs,
plain channels and the port-buffer band hold no spare. Every register lies
within 250 um (Manhattan) of a cluster, and within 250 um of a spare flop of
its own clock. The reach, the pitch and the budget are derived in the
Caracara-DUC Floorplan, section 5.

A cluster of the grid holds two-input NAND, NOR, AND, OR and XOR gates, two
inverters, a 2:1 multiplexer, an AND-OR-invert gate, a buffer, a delay cell
for hold, an antenna diode and, where registers of a clock are in reach, two
scan flops of that clock. The extra clusters add the multiplexers, buffers,
delay cells and flops that release 1.3's change placed at those two places.
The spares change no port and no function. They drive nothing, and the
netlists of both levels hold them as extra cells.

Every spare is named ``spare_<level>_<cluster>_<kind>_<n>``, and its tie
cells ``spare_<level>_<cluster>_tie_<n>``. Every input of a spare is held low
by a ``sg13g2_tielo`` of its own cluster, and every output is open. The tie
wires run on Metal1 and Metal2 alone, so that a fix cuts them there (section
7.4). A spare flop (``sg13g2_sdfrbpq_1``) has ``D``, ``SCD``,
``SCE`` and ``RESET_B`` tied low, so that it holds 0, and its ``CLK`` on the
clock net of the nearest register of its clock, so that it is a sink of that
clock's tree and a fix changes no clock wiring. Spare gates, diodes and ties
are dont_touch from their creation, and spare flops from the end of the clock
tree stage, so that no resizing, buffering or timing repair touches them.

.. include:: spare_clusters.rst
   :start-after: .. part kinds
   :end-before: .. end of part

7.1 Partition clusters
----------------------

The partition's clusters are given in its own coordinates. In the block,
partitions 0 and 2 are mirrored about the y axis.

.. include:: spare_clusters.rst
   :start-after: .. part duc_antenna
   :end-before: .. end of part

7.2 Top clusters
----------------

.. include:: spare_clusters.rst
   :start-after: .. part caracara_duc
   :end-before: .. end of part

7.3 Fixes in metal
------------------

A fix in metal only rewires spares of the released layout and changes no base
layer. It is made as follows:

1. Take the spares from the nearest cluster within 250 um of the registers
   that the fix touches, and a spare flop of the register's own clock, which
   the tables of sections 7.1 and 7.2 give for each cluster. On a path with
   little slack, the cluster's ``sg13g2_buf_4`` drives the way back to the
   register, and NOR and AND-OR-invert gates go behind it.
2. Cut each used input from its tie and connect it. Inputs that the fix does
   not use stay on their tie.
3. For a spare flop used as a register, cut ``RESET_B`` from its tie and
   connect it to the reset of its domain, the net that resets the
   neighbouring registers of the same clock. ``CLK`` stays as it is.
4. Put a used spare flop on the scan chain of its clock. Cut the chain at the
   nearest flop of that clock's chain in the same region: the wire into that
   flop's ``SCD`` goes to the spare's ``SCD``, and the spare's ``Q`` goes to
   that flop's ``SCD``. ``SCE`` is cut from its tie and connected to the
   chain's scan enable. No chain may exceed 820 flops. The chain trace of
   the floorplan check and the scan shift simulation through every chain are
   then run again.
5. Where a fix adds a long net to a spare's input, connect the cluster's
   antenna diode (``sg13g2_antennanp``) to that net beside the input. The
   antenna check and the stricter antenna deck are run again.
6. Where a new path misses hold, put the cluster's delay cell
   (``sg13g2_dlygate4sd3_1``) in it.
7. Leave the output of every unused spare open.

A fix that needs more than the clusters in reach hold, or a register of a
clock with no spare flop in reach, is a change of the base layers.

7.4 Fences and tie wires
------------------------

Each cluster is fenced: an exclusive placement region over the rows of its
spares' bounding box holds the spares, and no other cell lies inside it. A
row of the box that meets a placement blockage or a macro is fenced over the
spares' own span in it. The regions stay in both databases, so a later
revision of the base layers keeps the clusters clear.

The tie nets are routed in a stage of their own, on Metal1 and Metal2 alone,
ahead of every other net, and are held as they are while the other nets are
routed around them. Every tie wire therefore lies on Metal1 or Metal2 with
Via1, and the floorplan check on the final layouts judges this for every tie
net. Other nets may cross a cluster on any layer, so a cut is checked, as
every fix is, by the routing check and LVS. A spare flop's clock pin was
kept clear of tie wires while they were routed.

8 Power
=======

The power of each level was taken by the sign-off command of run 23
(``6d46548``) on its final netlist with extracted parasitics, at the typical
corner, from the activity of the ``workload`` run between 26,751 and
89,251 ns, with all eight carriers running. The top counts each partition at
its own run's figure. The results are given in the following table (mW).

=====================  =========  ===========  ==========  =============  ========
Level                  Total      Clock tree   Registers   Combinational  Macros
=====================  =========  ===========  ==========  =============  ========
duc_antenna            38.3       5.9          19.9        12.1           0.5
caracara_duc           171.8      6.2          6.7         1.0            157.8
=====================  =========  ===========  ==========  =============  ========

The top's macros are the four partitions (153.0 mW together) and the four
frame buffers (4.8 mW), so the top's own cells and frame buffers draw 18.7 mW,
against 18.5 mW in release 1.5 (run 21). Release 1.4 drew 37.8 mW in a
partition and 169.1 mW in the block (run 17). The spare cells add their
leakage and the spare flops' clock pins, about 0.4 mW in a partition. The
memories' power comes from the kit's Liberty models.

9 IR drop
=========

The static IR drop limit of 3% is shared out between the levels, since their
drops add: 1.5% for the partition and 1.5% for the top, each measured from the
level's own supply pins. The chip's own drop up to the TopMetal2 straps is
outside this share. The drops of run 23 (``6d46548``), from the sign-off
command at the workload's power at the typical corner (1.2 V), are given in
the following table.

=============  ==========  ==========  ==========
Level          Limit       Drop        Drop (mV)
=============  ==========  ==========  ==========
duc_antenna    1.5%        0.08%       1.0
caracara_duc   1.5%        0.29%       3.4
=============  ==========  ==========  ==========

10 Hand-off views
=================

The views of release 1.6 come from the full build of both levels in run 23,
as described below, and were read back by ``make check-views`` in run 23,
which passed within 0.050 ns. Release 1.3's views were written from its
ECO's final databases, in which the top's layout was release 1.2's and only
its GDS and Liberty carried the changed partition. The figures of sections 1,
2, 6 to 10 are those of run 23 (release 1.6), section 2.2 gives release 1.4's
and 1.5's, and section 2.1 release 1.3's.

The views of both levels are written from the final databases by ``make
views`` into ``build/views``, one folder a level. A manifest
(``build/views/manifest.csv``) gives each view's level, corner or mode, the
commit of the scripts that wrote it and its size. The commit is marked
``-dirty`` when a tracked file of the clone differs from it. In run 23 the
manifest gives ``6d46548`` for every view, because the views were written
before the run rewrote its sign-off record in the clone. The views are listed
in the following table.

=========  ===================================================  ===============
View       Content                                              Corners, modes
=========  ===================================================  ===============
GDS        final layout; the top's holds the four partitions
LEF        signal pins, supply pins on their straps,
           obstructions over the outline on every layer used,
           and the L as an OVERLAP shape, so the notch stays
           free
Liberty    timing model of the extracted layout, one session a  slow, typ, fast
           corner; the top in functional mode with the
           partitions through their own models, the partition
           with its scan controls free
Netlist    gate netlist without fillers and decaps
SPEF       the flow's final extraction                          see below
SDC        each mode's constraints as the timer holds them,     func, shift
           with the reference register of each port budget
=========  ===================================================  ===============

The kit's OpenRCX rules for the flow are nominal only. The flow's final step
writes the nominal SPEF and, from the same rules, a slow and a fast SPEF with
the capacitance scaled by 1.12 and 0.88. The three are handed over as the slow, typical and fast SPEF, as the
manifest states. The kit also carries minimum, nominal and maximum rules
derived from Magic, which neither the flow nor sign-off uses.

The models are written from the extraction as read back from SPEF, because
extraction inside the same OpenROAD session leaves the timer without any wire.
The flow's partition abstract reads the partition's final SPEF in the same
way, so the top's flow and the figures of sections 2 and 3 time the partitions
with their wires. In run 23 the DAC data is valid 5.735 ns after the
``clk_dsp`` pin edge at the slow corner in section 2, and also 5.735 ns in the
read-back's timing of the layout.

The timer writes the models without the SDC's 5% derates. The chip's
derate on cell delays covers the delay arcs of a model, but never its setup
and hold constraints, which hold the level's capture clock and the path
inside. ``make views`` therefore times each level's paths from every input
with and without the derates and moves each constraint by the difference,
in run 23 up to 0.533 ns at the top's slow corner and 0.255 ns at the
partition's. The delay arcs are left without derate. The views are meant to
be timed with the chip's 5% OCV on cell and net delays, under which the top's
view of run 23 matches its layout within 28 ps. The top's paths into a
partition carry the partition's derate through its view.

``make check-views`` reads the top's Liberty view back. The routed top with
its extraction and the view alone are timed with the same functional SDC,
derates included, at the slow and the fast corner. For every port budget of
the top's sign-off limits, the times at each port are compared, counted from
the clock pin edge: the latest and earliest arrival that an input's paths
allow, and the latest and earliest arrival of an output. A port fails where
the view differs by more than 50 ps, the agreement that the flow's final
timing keeps with sign-off's, since a larger error of the view would be the
largest left at integration. The check fails on the slow view read back at
the fast corner, as a view written with several corners loaded would be. The
differences on the final databases of run 23, view minus layout at the worst
port of each budget, are given in the following table (ns).

==============  ===  ==========  ==========  ==========  ==========
Budget          Dir  Setup slow  Setup fast  Hold slow   Hold fast
==============  ===  ==========  ==========  ==========  ==========
``fh_*``        in   -0.003      +0.002      -0.011      -0.002
frame_strobe    in   -0.002      +0.002      -0.012      -0.001
``ring_*``      in   -0.004      +0.002      -0.007      -0.002
``scan_*``      in   -0.005      +0.002      -0.013      -0.002
``ring_*``      out  -0.022      -0.006      -0.020      -0.006
``dac*``        out  -0.028      -0.007      -0.025      -0.006
``scan_*``      out  -0.027      -0.006      -0.025      -0.006
==============  ===  ==========  ==========  ==========  ==========

The read-back of run 23 passes at both corners within 0.050 ns, worst at the
slow corner with 0.028 ns at the ``dac*`` outputs, and the slow view read
back at the fast corner fails as intended. The views without the moved
constraints have not been timed since run 5, in which they were optimistic at
every input, by up to 0.262 ns at the slow corner.

11 What was run
===============

Run 23 is the release run of release 1.6: in a clean clone, make built both
layouts at ``935da35`` and ``make signoff THREADS=8`` then ran at ``6d46548``,
whose RTL, flow and constraints are the same, on those layouts. Run 21 is that
of release 1.5 in a clean clone of ``2e79a82``, and run 17 that of release
1.4 in a clean clone of ``333ced3``. The sources of the figures in these
notes are given in the following table.

==============================  ============================================  ============================
Figures                         Source                                        Run, commit
==============================  ============================================  ============================
Outline, pins, keep-outs,       ``make integration-figures`` on the final     run 23, ``6d46548``
straps                          top database
Clocks and port timing          the same, functional mode, slow and fast      run 23, ``6d46548``
                                corners, with the sign-off run's extraction
Release 1.3's clock and port    the integration figures that release 1.3      run 11, ``646b258``
figures, section 2.1            published
Release 1.5's mean clock        ``make integration-figures`` on the final     run 21 (``2e79a82``)
arrival, section 2.2            top database
Scan chains                     the project's scan check, chain trace and     run 23, ``6d46548``
                                shift simulation
Spare clusters, section 7       ``make spare-table`` on the final databases   run 23 (``6d46548``)
                                of both levels
Power and IR drop               sign-off of each level                        run 23, ``6d46548``
Power of release 1.3            sign-off of each level                        run 13, ``325359b``
Hand-off views and read-back    ``make views`` and ``make check-views`` on    run 23, ``6d46548``
                                the final databases, the flow's extraction
Views without moved             ``make views`` without the derate moves       run 5, ``89eac17``
constraints, section 10
Clock-tree report, section 2    ``make clock-report``, the flow's             run 23, ``6d46548``
                                extraction
==============================  ============================================  ============================

The following were not run or do not yet hold, and the notes will change with
them:

* The block is not signed off. In run 23 the partition's sign-off is open on
  its mutant draw alone (24 of 30 caught, 80% against 85%), and the top's on
  its own mutant draw (25 of 30) and on its ``levels`` check, which reads the
  partition's verdict. Every other check of both levels passes. The worst
  setup and hold slacks are 0.498 ns and 0.131 ns in the partition and
  0.457 ns and 0.086 ns in the top, where the setup path is the frame buffer
  read into the reader and the hold path the fronthaul write data into a
  frame buffer at fast.

* The mean ``clk_dsp`` arrival moved 0.170 ns earlier at slow against release
  1.4 (section 2.2). Release 1.6 keeps release 1.5's within 0.011 ns
  (section 2.3).

* The clock and port figures are not taken at the typical corner or in shift
  mode, and capture with ``scan_en`` low in scan mode is not timed as a mode
  of its own.
