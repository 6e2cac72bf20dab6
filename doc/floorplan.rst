.. ---------------------------------------------------------------
.. floorplan.rst
.. Floorplan, sizes and port budgets
.. ---------------------------------------------------------------

=========
Floorplan
=========

1 Outline
=========

The block is an L wrapped around the fronthaul PHY. Its bounding box is
``W`` by ``H`` with ``W`` about 1.6 ``H``, and the north-east quadrant
(``W/2`` by ``H/2``) is a notch that holds no cells and no wires. The four
partitions stand side by side along the south edge, ``u_antenna0`` to
``u_antenna3`` from west to east, and the top's own logic fills the north-west
quadrant. The die area is a rectilinear polygon, so rows, pins, the power grid
and routing all follow the notch without blockages.

The outline follows from the partition's size. With a partition ``w`` by
``h``, channels ``c`` between partitions, a strip ``s`` under the notch and
edge margins ``e_w``, ``e_e`` and ``e_s``::

    W = e_w + 4 w + 3 c + e_e
    H = 2 (e_s + h + s)

The notch corner lies at ``(W/2, H/2)``, so the strip under the notch is the
band between the partitions' north edge and ``H/2``.

The outline is a fixed input. The partition's core was sized at RTL freeze
(run 5) for 52% utilization, 987.36 by 1,228.50 um, and release 1.3 kept it.
From release 1.5 on the partition's settings hold that core
(``FLOORPLAN_CORE_SIZE`` in ``flow/duc_antenna.mk``), and the size that the
netlist would need is only reported. Release 1.4 sized the core again from its
netlist, which came out one site (0.48 um) narrower and moved the block's
south pins. Release 1.5 returns to release 1.3's outline. The values are
given in the following table (``flow/outline.tcl`` and the partition's
settings).

===========================  ==========  ===================================
Quantity                     Value       Note
===========================  ==========  ===================================
Partition ``w`` x ``h``      996.96 x    core 987.36 x 1228.50 um, fixed
                             1236.06 um
Channel ``c``                30.24 um    limit 40 um
Strip ``s``                  37.80 um    limit 40 um
Edge margins                 10.08 um    west and east
South margin ``e_s``         7.56 um     room for the south-edge pins
Bounding box                 4098.72 x   ratio 1.599
                             2562.84 um
===========================  ==========  ===================================

2 Partition
===========

The partition's core was sized for 52% utilization of cells and macros from
the synthesised cell area and the two carrier buffers (702.83 x 136.97 um
each), and is now fixed (section 1). Carrier buffer 0 lies along the north
edge with its pins facing south (R0) and carrier buffer 1 along the south edge
with its pins facing north (MX), both against the east edge, so that the logic
band between them faces both pin rows. A keep-out of 12 um surrounds each buffer. The
interface pins (``rel_*``, ``car_*``, ``nco_base``, ``rst_*``, ``ring_*``,
``node_id``, ``scan_*`` and ``clk_ring``) sit in the north-west corner, within
200 um of it, ``clk_dsp`` on the west edge between one half and three quarters
of the height, and the 33 DAC pins along the south edge from the south-west
corner at a pitch of 7.68 um, so that a port buffer and its diode fit below
each pin in the top. Signals route on
Metal1 to Metal5. The grid is built on Metal5 and TopMetal1, with Metal5 straps
across the buffers' Metal4 supply pins, and the supply pins are on TopMetal1.

3 Top level
===========

Partitions 0 and 2 are mirrored about the y axis (MY), so that partitions 0
and 1 face each other across the channel at one quarter of the width and
partitions 2 and 3 at three quarters. Their clock and interface corners meet
there. The four frame buffers (685.49 x 219.77 um) lie in two rows in the
north-west quadrant, near the notch's inner corner, with their pin edges
facing the band between the rows where the readers sit. The four antenna
clock gates are fixed at the clock root, beside the notch's inner corner.
``clk_dsp`` enters at the south edge's midpoint, the fronthaul pins and
``clk_fh`` lie on the notch's two inner edges, each DAC bus lies on the south
edge under its partition, and the ring, strobe, reset and top scan pins lie on
the west edge. The top routes on Metal1 to TopMetal1 and carries power alone on
TopMetal2, in straps 4 um wide so that no wide-metal spacing applies between
them.

The 8.40 um strip under the partitions holds one row of cells, the
port-buffer band, which runs on from the channel rows at the bottom of the
core. Each DAC port is driven by a port buffer (``sg13g2_buf_4``) placed in
the band straight below the partition pin that drives it, with a diode
(``sg13g2_antennanp``) beside it on the partition side, because the
partition's abstract carries no antenna figures. The rest of the band is
blocked to placement until global routing. The partitions stand 0.84 um (two
routing tracks) above the row, so that its upper rail clears their Metal1
obstruction, which the abstract draws 0.36 um below the partition's edge; at
0.42 um the rail met it (4 shorts in the release 1.0 layout). The band's rails join the channel rows'
followpins at both ends, which connect to the straps in the channels. The
floorplan check holds the band to between one and four rows, every DAC port
behind a buffer in the band whose width spans the driving pin, and the DAC
pins of each partition at least one buffer width apart.

4 Partition port budgets
========================

The partition's port budgets follow from the top's floorplan and are given in
the following table (clk_dsp period 8.138 ns, setup uncertainty 0.244 ns).
They stand in ``signoff/duc_antenna.common.toml``, the part of the
partition's sign-off configuration that holds its shared settings.

==============================  ==================  ==========================================
Ports                           Budget              Derivation
==============================  ==================  ==========================================
``rel_*``, ``car_*``,           input 3.1 ns        The top's register clock-to-output and the
``nco_base``                                        route to the interface corner take about
                                                    1.5 ns, which leaves about 4.8 ns for the
                                                    partition's port register.
``rst_dsp_n``                   input 4.0 ns        The top's reset synchroniser sits at the
                                                    clock root and its output crosses the die.
``dac_*``                       output 4.0 ns       The top's 3.7 ns plus 0.3 ns for its output
                                                    buffer and the short wire to the pin below.
``ring_*``, ``node_id``,        25 ns in and out    As at the top.
``rst_ring_n``
scan pins                       40% of the period   In shift mode 16 ns.
==============================  ==================  ==========================================

5 Spare cells
=============

Both levels carry clusters of spare cells for fixes in metal only. The spares
stage (``flow/spares.tcl``) places them after global placement over the areas
where each level has registers, and the Caracara-DUC Integration Notes,
section 7, list every cluster with its place, mix and clocks. The grid follows
from two figures, the reach and the pitch, which are derived below.

5.1 Reach
---------

A fix in metal adds no cell, so every new wire is driven by a cell that is
already placed: the register's own driver on the way out to a cluster, and the
spare gate on the way back. The reach is therefore set by the smallest spare
gates, ``sg13g2_nand2_1`` and ``sg13g2_inv_1``, at the slow corner. The wire
values are the flow's estimates (``flow/platform.tcl``) with 12% more
capacitance at slow, 0.146 fF/um on Metal2 and 0.190 fF/um on Metal3, so
0.168 fF/um for a route that runs half on each, and 0.44 ohm/um on both. The
load at the far end is one flop input (2.6 fF), and the gate's input slew is
0.1 ns. The worst edge of each gate, from the kit's slow Liberty
(1.08 V, 125 C), is given in the following table (ns).

===========  ==============  ==============  ==============  ==============
Wire (um)    nand2_1 slew    nand2_1 delay   inv_1 slew      inv_1 delay
===========  ==============  ==============  ==============  ==============
0            0.059           0.097           0.045           0.065
100          0.199           0.219           0.138           0.153
250          0.421           0.392           0.288           0.266
300          0.496           0.449           0.340           0.303
500          0.797           0.676           0.548           0.448
===========  ==============  ==============  ==============  ==============

The wire's own RC delay stays under 3 ps at 250 um, so the gate's drive sets
the reach and the wire's resistance does not. The reach is 250 um
(Manhattan). There the NAND gate's worst edge is 0.42 ns, under a limit of
0.5 ns that it reaches at about 300 um, which leaves a sixth of the length for
a route that does not run straight. At 0.5 ns the setup time of the scan flop
(``sg13g2_sdfrbpq_1``) is about 0.17 ns longer than with a sharp edge. Against
a gate beside the register, 250 um costs the NAND gate 0.30 ns and the
inverter 0.20 ns, so a fix that runs from a register out to its cluster and
back (2 x 250 um) is about 0.6 ns slower at slow than the same logic placed in
the base layers. A fix on a path with less slack drives the way back with the
cluster's ``sg13g2_buf_4`` (0.10 ns slew, 0.21 ns delay at 250 um). The NOR
and AND-OR-invert gates, with their stacked p-channel transistors, reach 0.59
and 0.60 ns at 250 um, so they go behind the buffer on a long way back.

5.2 Grid and pitch
------------------

Clusters stand over the register areas alone: a grid over the partition's
logic band and over the top's north-west quadrant, and clusters along the
strip under the notch and at the channel mouths where the top has register
stages. Macro keep-outs, plain channels and the port-buffer band stay free of
them. The registers of a level are sorted into grid cells of 250 um, and every
cell that holds registers gets one cluster at their centroid. A register in a
cell of 250 by 250 um lies at most 250 um (Manhattan) from the cell's centre,
and the centroid of the cell's registers lies nearer to most of them, so the
pitch equals the reach. A register at one corner of a cell whose registers
crowd the opposite corner can still lie further away, and a coverage pass then
adds a cluster at the centroid of the registers left out. The stage plans to
0.9 of the reach (225 um), because legalization moves the cells of a cluster
by a few micrometres, and a grid cell whose registers an extra cluster
already serves gets no cluster of its own.

Two places get extra clusters, because release 1.3's output format change
landed there. Beside the partition's DAC output stage they hold at least 32
multiplexers, 12 ``sg13g2_buf_1``, 2 ``sg13g2_buf_4``, 2 delay cells and 8
``clk_dsp`` flops beyond the grid's mix, split into parts (``dac0``, ``dac1``,
...) where the output registers spread wider than the reach. Beside the ring
node of each level they hold the node's read-back logic (2 multiplexers, 4
AND-OR-invert, 4 NOR and 4 NAND gates and 2 inverters) and at least four
``clk_ring`` flops.

Every cluster with registers in reach holds two flops of the clock that most
of them use. Further clocks go to the clusters that cover most of their
registers still out of reach, until every register lies within the reach of a
flop of its own clock. A cluster with no register of a clock in reach gets no
flop of that clock, so that no tree leaf runs out to an empty area.

5.3 Budget
----------

A cluster of the grid holds 11 gates (two-input NAND, NOR, AND, OR and XOR
gates, two inverters, a 2:1 multiplexer, an AND-OR-invert gate, a
``sg13g2_buf_4`` and a ``sg13g2_dlygate4sd3_1``), an antenna diode, two flops
and four ``sg13g2_tielo`` for its 29 inputs at up to eight loads a tie, about
278 um2. Each level must hold at least twice what release 1.3's output format
change added to the partition (147 cells and 10 registers), that is 294 spare
cells besides the ties and 20 flops, which the floorplan check holds. The
spares of each level in the spares stage of run 23 (``6d46548``) are given in
the following table. The partition's are those of runs 20 and 21, and the
top's, placed again round release 1.6's netlist, were 27 clusters with 345
gates and diodes, 76 flops and 125 ties (9,204.5 um2) in run 21.

==============  ========  ==================  =======  =====  ==========
Level           Clusters  Gates and diodes    Flops    Ties   Area (um2)
==============  ========  ==================  =======  =====  ==========
duc_antenna     25        367                 62       126    8,799.8
caracara_duc    24        309                 72       114    8,505.9
==============  ========  ==================  =======  =====  ==========

The spares take about 9,000 um2 at each level. In the partition they are
0.73% of the fixed core of 1,212,973 um2, and in runs 20, 21 and 23 the partition's cells
and macros take 51.96% of the core without the spares and 52.69% with them,
within the floorplan check's range of 51% to 65%.

5.4 Fences
----------

The placement stage fences each cluster once its spares are legalized
(``flow/place.tcl``). The spares are held in place, and an exclusive region
over the rows of their bounding box keeps every other cell out, the clock and
repair buffers of later stages too. A row of the box that meets a placement
blockage or a macro is fenced over the spares' own span in that row only, and
clusters that share a stretch of a row share one fence. The fences exist for
the tie wires: these are routed ahead of every other net on Metal1 and Metal2
(``flow/ties.tcl``), and without a fence they crossed the pins of the other
cells in a cluster's rows, which the later route could not reach (the run
record of release 1.5, section 3.1). In run 23 the partition has 23 fences
of 26,405 um2 in all, 2.2% of its core, of which the spares fill a third, as
in run 21, and the top 24 fences of 22,500 um2 (run 21: 27 of 22,776 um2).
