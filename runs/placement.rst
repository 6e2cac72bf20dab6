.. ---------------------------------------------------------------
.. placement.rst
.. First placements of both levels
.. ---------------------------------------------------------------

==========================
Placement of Both Levels
==========================

Both levels were taken through synthesis, scan replacement, floorplan, power
grid, global placement with scan stitching, repair and detailed placement with
``make antenna-image top-image``. Run 1 used ``HB1_TAPS`` of 15 (commit
``801583e``), run 2 the chosen 11 (commit ``0c34cb1``, 4 threads). Slack is at
the slow corner with ideal clocks, scan flops, 5% derates and the
specification's uncertainty. The target for this stage is a clk_dsp WNS no
worse than -0.41 ns (5% of the period) at both levels.

1 Results
=========

The figures of both runs are given in the following table.

============================  ===============  ===============
Figure                        Run 1 (HB1 15)   Run 2 (HB1 11)
============================  ===============  ===============
Partition placed cells        34,881           33,563
Partition outline (um)        1016.6 x 1266.3  999.8 x 1243.6
Partition utilization         57.4%            57.4%
Partition clk_dsp WNS (ns)    -0.146           -0.053
Partition clk_ring WNS (ns)   +20.7            +20.9
Top placed cells              9,702            9,704
Top bounding box (um)         4177.4 x 2623.3  4110 x 2578
Top clk_dsp WNS (ns)          +0.037           +0.012
Top clk_fh WNS (ns)           +7.6             +7.5
============================  ===============  ===============

The partition was sized for 52% utilization at the floorplan, and repair
buffers took it to 57.4%. ``scripts/check_floorplan.tcl`` passed on both
levels of run 2: pin sides and corners, carrier buffers on the north (R0) and
south (MX) edges with a 10 um keep-out, the L outline with nothing in the
notch, partitions 0 and 2 mirrored, channels of 30.24 um, a strip of 37.80 um
under the notch, and scan chains of 646 to 649 flops on clk_dsp and 260 on
clk_ring in each partition, 409 to 425 in the top, none mixing clocks.

2 Worst paths
=============

The partition's worst path in run 2 runs from a registered NCO cosine into the
mixer's partial-product sum::

    Startpoint: u_chain0.cosine[2]$_DFFE_PN0P_
    Endpoint: u_chain0.u_mixer.sum_low[22]$_DFF_PN0_
                                     -0.05   slack (VIOLATED)

About 35 levels of two-input logic sit in that stage. The mixer, gain, NCO
accumulator and HB adder trees carry about 7.1 ns of logic at the slow corner,
which repair only just closes before a clock tree exists. The RTL is being
pipelined to about 5.5 ns per stage to leave room for the tree and routing.
The top's worst clk_dsp paths in run 2 run from the ``scan_en`` and
``scan_mode`` pins into the partitions and the readers (+0.01 ns). The flow
times them in a mode of its own that leaves the scan controls free, so that
they are buffered and repaired; sign-off holds them by case analysis.

3 Not checked
=============

Hold, clock skew and insertion, congestion and routing were not run at this
stage. An IR estimate on run 1's placement with default activity showed a hotspot in
the mixer area (5.7% on VDD, 11.6% on VSS) on a TopMetal1 strap pitch of
75.6 um. It must be judged again with the workload's activity after the clock
tree, and the strap pitch may need halving.
