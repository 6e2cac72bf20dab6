.. ---------------------------------------------------------------
.. antenna_strict.rst
.. Stricter antenna deck on both levels
.. ---------------------------------------------------------------

==================================================
Stricter Antenna Deck: Release 1.1 and the Rebuild
==================================================

The stricter copy of the kit's antenna deck (``make antenna-strict``) was run
on the GDS of release 1.1 (run 9, commit ``e824620``) at both levels, and on
two rebuilds of the partition with diodes at its SRAM inputs. Every marker of
release 1.1 lies on a net that a level routes, none on a net inside a kit
SRAM. Each gate over the limit of 200 is one that OpenROAD's antenna checker
reads below it, because the checker leaves out the metal of the sink pin
itself. The second rebuild of the partition has no marker.

1 The deck
==========

The kit's deck counts a net as protected as soon as any diffusion joins it,
through any layer, and then judges it against 20,000 (Ant.e). The stricter
copy connects the layers from the contact upwards and, at each layer, counts
that layer's area over the gate area of the net as connected so far, or zero
once more than 0.16 um2 of diffusion has joined the net through that layer or
a lower one. Ant.b then compares the sum of these ratios from Metal1 up to
each metal layer with 200 at every gate of the net. A gate over the limit at
one layer is marked again at every layer above, because the sum stops growing
once diffusion joins but is kept.

Each marker is a gate shape and carries these fields:

==================  ===========================================================
Field               Meaning
==================  ===========================================================
``m2_ratio`` etc.   Ratio of that one layer, with the net as connected up to it
``sum_m1_m4`` etc.  Sum from Metal1 up to the layer, the value that Ant.b judges
``has_diode``       Always 0 in this copy
==================  ===========================================================

The target's summary line reports the largest ``*_ratio`` field, a single
layer's ratio, never a sum. Its "worst ratio 215.1" on the top's GDS was the
Metal2 ratio of a frame-buffer input whose sum is 218.4, and the largest sum
in that GDS is 226.1. The sign-off tool's closing notes (section ihp-sg13g2)
allow a ratio of up to 220 to stand against the limit of 200.

2 Runs
======

Every run below used the installed kit's deck with the target's edits.

============================================  =======  ===========  =========  =======
GDS                                           Markers  Gate shapes  Worst sum  Threads
============================================  =======  ===========  =========  =======
Top, release 1.1 (run 9)                      70       16           226.1      15
Partition, release 1.1 (run 9)                26       6            226.1      2
Kit SRAM ``RM_IHPSG13_2P_512x32_c2_bm_bist``  0        0            none       1
Kit SRAM ``RM_IHPSG13_2P_256x32_c2_bm_bist``  0        0            none       1
Partition, rebuild 1 (section 5)              38       8            210.3      2
Partition, rebuild 2 (section 5)              0        0            none       2
============================================  =======  ===========  =========  =======

The top's run is the one recorded for release 1.1 (Run 9: Release 1.1 Build
and Sign-off, section 4). A run on the partition takes about 7 minutes at 2
threads.

3 Markers of release 1.1
========================

The 70 markers of the top's GDS fall on six sink pins, each marked from the
first layer given up to TopMetal2. The table gives for each the sum that the
deck judges, the cumulative ratio that ``check_antennas`` reports for the same
pin and layer on the final database, and the pin's own metal as its LEF gives
it (``ANTENNAMAXAREACAR`` of an SRAM input, the partial metal area over the
gate area of a flop's reset).

=============================================  =======  ===========  =======  =====  =====  =========
Sink pin                                       Net      First layer  Markers  Sum    Check  Own metal
=============================================  =======  ===========  =======  =====  =====  =========
Top: ``feed[3].u_reader.data_stream`` RESET_B  net1468  Metal4       24       203.1  199.6  2.8
Top: frame buffer 1, A_DIN[16]                 net3544  Metal2       12       218.4  197.7  20.4
Top: frame buffer 2, A_ADDR[5]                 net2353  Metal4       8        225.4  158.1  67.0
Partition: ``u_buffer0.u_sram`` A_ADDR[0]      net2542  Metal4       8        226.1  181.2  44.6
Partition: ``u_buffer1.u_sram`` A_ADDR[4]      net2538  Metal4       8        217.9  143.3  74.3
Partition: ``u_buffer0.u_sram`` A_DIN[27]      net3518  Metal3       10       207.2  186.5  20.4
=============================================  =======  ===========  =======  =====  =====  =========

In every row the deck's sum is the checker's figure plus the pin's own metal,
within 0.8. The 46 markers drawn inside a frame buffer or a carrier buffer are
SRAM input gates, but their nets run in the level's own wires, and the kit's
SRAM layouts give no marker by themselves. The frame-buffer markers that the
release 1.0 record (Run 7: Release 1.0 Build and Sign-off, section 4) took for
the kit's own layout are therefore most likely of the same kind. The
partition's 26 markers are the same in its own GDS and in the top's.

4 The 24 markers beside the clock root
======================================

The six gate shapes near (1955, 1298) um make up the RESET_B gate of
``feed[3].u_reader.data_stream`` (``sg13g2_sdfrbpq_2``, 0.328 um2). Its net,
``net1468``, is driven by ``gain1472`` (``sg13g2_buf_8``) at (1444, 1637) um
and resets eight flops of reader 3. This flop stands beside the clock root,
505 um east and 340 um south of the driver. Its branch is 41 um of Metal2, 142
um of Metal3 along y = 1337.3 um and 287 um of Metal4 along x = 1816.8 um,
which also reaches the reset of ``data_valid``. The driver's diffusion joins
only through Metal5, so the deck counts these ratios:

=========  ======  ======  ======  ======  ======
Layer      Metal1  Metal2  Metal3  Metal4  Metal5
=========  ======  ======  ======  ======  ======
Ratio      3.5     25.2    86.6    87.7    0
Sum        3.5     28.8    115.4   203.1   203.1
=========  ======  ======  ======  ======  ======

The 87.7 that the summary showed is the Metal4 ratio, 57.5 um2 of Metal4 over
the two reset gates that it joins (0.655 um2). The rule judges the sum, 203.1,
which is 1.6% over the limit while Metal4 is etched. The markers at Metal5,
TopMetal1 and TopMetal2 repeat that sum after the driver has joined and add no
exposure. This is one real violation, on one pin at one layer, and it lies
within the 220 that may stand.

``check_antennas`` reads 199.57 for this pin at Metal4, because it leaves out
the pin's own Metal1 (0.905 um2 in the cell's LEF, a ratio of 2.8) and the
Metal1 of the via landing. The antenna rounds of ``flow/route.tcl`` start only
when the checker finds a net over the limit, so none ran for it. Their
``repair_antennas -ratio_margin 30`` also takes no margin on detailed routes:
on the partition's first detailed route of release 1.1 it inserted the same 8
diodes with a margin of 0 and of 30%. The 30% margin at global route acts on
the estimated routes, and this net took no diode there.

5 The partition's markers and the fix
=====================================

The three partition pins are inputs of the carrier buffers: bits 0 and 4 of
the write address and bit 27 of the write data. The SRAMs' LEF gives their own
metal, a ratio of 20 to 82 on these macros' inputs, and the checker counts
none of it. The checker therefore read 143 to 187 where the deck reads 207 to
226. The one over 220, ``u_buffer0.u_sram`` A_ADDR[0] at 226.1, is the marker
that release 1.0 showed at 226.

Every SRAM input that logic drives now gets a diode just outside the SRAM edge
nearest its pin, before global routing. ``flow/global_route.tcl`` does this
for each macro input whose LEF gives antenna figures when
``ROUTE_MACRO_DIODE`` names the diode cell and its pin, and skips inputs tied
off by a tie cell. ``flow/duc_antenna.mk`` sets it to ``sg13g2_antennanp A``.
The partition was rebuilt from its release 1.1 clock-tree database through
global route, detailed route, the final stage and the GDS, in a build folder
of its own, with the stage scripts run directly at 2 to 3 threads. Rebuild 2
ran the flow files as they now stand.

Rebuild 1 skipped an input whose net already had a diode. The write address
feeds both carrier buffers, so the diode at one buffer left the other's pin
bare: ``u_buffer1.u_sram`` A_ADDR[5] read 210.3, 66.9 of it inside the SRAM. A
flop reset (``u_chain1.mixer_load``, 197.8 in the checker) also read 201.3,
the case of section 4. Rebuild 2 gives every input its own diode, 104 in all,
and the deck then finds nothing.

The partition's figures before and after are these:

==========================================  ===============  ===============  ===============
Figure                                      Release 1.1      Rebuild 1        Rebuild 2
==========================================  ===============  ===============  ===============
Strict-deck markers (gate shapes)           26 (6)           38 (8)           0 (0)
Worst judged sum                            226.1            210.3            none
Diodes at SRAM inputs                       0                92               104
Diodes from global-route repair             68               60               63
Diodes from detailed-route repair           8                5                4
``check_antennas`` violations               0                0                0
Router violations                           0                0                0
clk_dsp WNS at slow (ns)                    1.485            1.488            1.478
Hold at slow / fast (ns)                    0.413 / 0.120    0.436 / 0.142    0.434 / 0.137
Cells                                       33,623           33,714           33,724
Cell area (um2)                             538,501          539,118          539,113
Wire length (um)                            1,756,835        1,759,574        1,759,744
==========================================  ===============  ===============  ===============

Timing and cell figures are the flow's final report. In rebuild 2 the largest
checker figure on an SRAM input below its first diffusion is 21.9, and on any
pin 192.1.

``signoff run --only`` with the checks placement, routing, antenna, drc, lvs,
slack and electrical passed all seven on rebuild 2 (DRC with the kit's deck
took 24 minutes at 2 cores). On rebuild 1 the same run was stopped before
routing and DRC had ended, with placement, antenna, LVS, electrical and slack
passed.

6 Changes for the top and the check
===================================

The top's two frame-buffer inputs have the cause of section 5, and the same
setting in the top's settings gives each frame-buffer input a diode. The
partitions' own inputs in the top carry no antenna figures and keep the diodes
of the top's own hook. The reset pin of section 4 needs a margin after
detailed routing, which ``repair_antennas`` does not give. The change to
``flow/route.tcl`` reads the checker's verbose report once no net breaks
the limit and puts a diode beside every pin within ``ROUTE_ANTENNA_MARGIN``
percent of it with no diffusion joined, 5% for the top. The report lists every
net only when none breaks the limit, so these pins take a round of their own.
On the release 1.1 top it selects seven pins, ``feed[3].u_reader.data_stream``
RESET_B and frame buffer 1's A_DIN[16] among them.

The route change was tried on the partition from rebuild 2's first detailed
route, with ``ROUTE_ANTENNA_MARGIN`` at 5 and the stage script otherwise as
built. A first version put the diodes in place without a global route to them,
and the router left them unconnected: ``output578/A`` (192.1) and the reset of
``release_code[0]`` (191.6) read the same after two rounds, with two open
diodes on each net. With the diodes placed between ``global_route
-start_incremental`` and ``-end_incremental``, the router joined them, both
pins reached a diode through Metal2, and the next round found no pin within 5%
of the limit. The extra round took about 5 minutes at 3 threads. The stricter
deck found no marker on the GDS of that trial either.

``make antenna-strict`` now runs the deck on the partition's GDS as
well as the top's, at ``CHECK_THREADS`` rather than every core, and counts
the markers by the cell that holds each net (the level's own wires, a
partition, or a kit SRAM), with the number of gate shapes and the worst judged
sum for each. It fails where a sum is over 220, and
``make antenna-strict-case`` sees it fail on a report with one marker at
225.4. Its summary, run on the release 1.1 reports, reads:

.. code-block:: text

    antenna-strict caracara_duc: 70 markers
      caracara_duc     44 markers on  10 gate shapes, worst 225.4 (Ant.b_Metal4 in caracara_duc at 1407.97,1897.31)
      duc_antenna      26 markers on   6 gate shapes, worst 226.1 (Ant.b_Metal4 in duc_antenna at 654.67,1122.91)

The top's changes were then run in run 10c, which rebuilt the top of run 10b
from its clock tree with ``646b258`` at 8 threads, on the release 1.1
partition. Global routing put 216 diodes at frame-buffer inputs, and after
detailed routing three pins within 5% of the limit took a diode and were
routed in one more round, which ended with no router violation.
``signoff run --only timing,clocks,antenna,routing`` passed all ten checks,
with setup +0.284 ns and hold +0.095 ns (run 10b: +0.288 and +0.121 ns). The
stricter deck was not run on run 10c's GDS; the release run's GDS is judged
instead.

7 Release 1.2
=============

The release run of these changes (run 11, ``646b258``, ``runs/release3.rst``)
rebuilt both levels from their sources. The partition's layout equals rebuild
2 (setup +1.478 ns, hold +0.137 ns, 104 diodes at SRAM inputs). At the top,
global routing put 216 diodes at frame-buffer inputs, and after detailed
routing two pins within 5% of the limit took a diode in one more round. The
deck was run on both GDS of that run with the commands of
``make antenna-strict``, the partition's at three threads and the top's at
four, and found no marker in either:

.. code-block:: text

    antenna-strict duc_antenna: 0 markers
    antenna-strict duc_antenna: every sum at most 220
    antenna-strict caracara_duc: 0 markers
    antenna-strict caracara_duc: every sum at most 220

The target itself, which runs both levels in one call, was run only on its
failing case and on a missing GDS.
