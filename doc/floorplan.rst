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
band between the partitions' north edge and ``H/2``. The values are given in
the following table (``flow/outline.tcl``; partition size of placement run 2,
commit ``0c34cb1``).

===========================  ==========  ===================================
Quantity                     Value       Note
===========================  ==========  ===================================
Partition ``w`` x ``h``      999.84 x    core sized for 52% utilization
                             1243.62 um
Channel ``c``                30.24 um    limit 40 um
Strip ``s``                  37.80 um    limit 40 um
Edge margins                 10.08 um    west and east
South margin ``e_s``         7.56 um     room for the south-edge pins
Bounding box                 4110 x      ratio 1.594
                             2578 um
===========================  ==========  ===================================

2 Partition
===========

The partition's core is sized for 52% utilization of cells and macros at the
floorplan, from the synthesised cell area and the two carrier buffers
(702.83 x 136.97 um each). Carrier buffer 0 lies along the north edge with its
pins facing south (R0) and carrier buffer 1 along the south edge with its pins
facing north (MX), both against the east edge, so that the logic band between
them faces both pin rows. A keep-out of 12 um surrounds each buffer. The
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
