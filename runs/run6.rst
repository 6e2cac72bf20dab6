.. ---------------------------------------------------------------
.. run6.rst
.. Closure runs after the plan's revision
.. ---------------------------------------------------------------

============================================
Run 6: Closure Runs after the Plan Revision
============================================

Run 6 covers the builds between run 5 and the release run. Each was made in
the working build folder with ``make`` (content stamps, so every stage whose
inputs changed was rebuilt), and judged by ``signoff`` and the project's
checks. The figures are given with the commit of the scripts that made them.

1 Run 6a, both levels at ``f2fa08d``
====================================

Run 6a rebuilt the partition with its balanced tree and the corner
extraction, and the top with the registered reader paths, the port-buffer
band and the clock taps. ``signoff run`` read copies of both final databases
(``build/run6a``), ``make clock-report`` and ``make -k own-checks`` read the
same copies.

The partition passed every check but the mutant draw (open, 24 of 30) and
the record, which that run did not write::

    PASS  slack        42 of 42 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: record; open: mutants

The top passed setup, hold, load, slew, port buffers, port skew, antennas,
gate simulation and the IR drop, so the pending rows of run 5 for those
items no longer failed. It failed on the clock tree, the fanout of three
clock nets and one routing check::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clknet_0_clk_dsp_ungated0_tap_1_net_split_0_...
    fail shorts: 4 shorts: VDD to the obstruction of u_antenna0 on Metal1 at 510.960 7.560 um, ...
    fail slew/func/typ_1p20V_25C: 281.17 ps (at most 150), feed[1].u_reader.data_word[27]$_DFF_PN0_/CLK; 44 of 1668 pins over

The clock-tree report gave the causes. The taps had been legalized out of
the crowded region above partitions 0 and 1, up to 600 um from their trunk
points (``clk_dsp_antenna0_tap_4`` at (823, 1639)), so the trunk wire to
their delay chains slewed at 0.445 ns, and ``clk_ring`` reached partition 3's
pin over an unbuffered wire (1.75 ns of slew at slow)::

    MISSED skew 0.901 ns over all clk_dsp flops, 3.627 to 4.528 (limit 0.8)
    met    insertion 4.528 ns (limit 5.1)
    MISSED clk_dsp slew over its limit at 58 of 2094 pins, worst 0.445 ns at clk_dsp_antenna0_tap_4_net_delay_03137/A

The band's upper rail at 7.56 um lay on the partitions' Metal1 obstruction.
The own checks passed scan shift through every chain at both levels, the
four-state check (811 samples, no unknown output) and the TopMetal2 spacing
rule. Flat timing missed hold by 0.035 ns at fast on a ``clk_ring`` removal
path into partition 2, behind the same unbuffered ``clk_ring`` wire.

The figures of run 6a against run 5 are given in the following table.

==================================  ===================  ====================
Figure                              Run 5 (``89eac17``)  Run 6a (``f2fa08d``)
==================================  ===================  ====================
Partition setup / hold WNS (ns)     +1.373 / +0.074      +1.485 / +0.121
Partition register skew (ns)        0.503                0.074
Partition port skew (ns)            0.264                0.039
Top setup WNS, sign-off (ns)        -1.019               met
Top hold WNS, sign-off (ns)         -0.007               met
DAC ports with a port buffer        0 of 132             132 of 132
clk_dsp skew, all flops, slow (ns)  0.904                0.901
Clock-pin slew at typical (ps)      312                  281
Four-state check of the final top   fail                 pass
==================================  ===================  ====================

2 Fixes after run 6a
====================

The clock buffers of the trunks and taps now take the nearest free sites
and are fixed there, so that legalization moves the logic, and the top's
placement density is 0.45. Clock nets get buffers halfway to sinks beyond a
cluster's reach, round by round, and stay within the fanout limit of 8; the
slower clocks are included. The partitions stand 0.42 um above the band row.

Three builds failed on the way and were fixed before the next: a Tcl error
in the new slew repair (``lmap`` body), a core margin of 3.36 um that the
floorplan's rows did not follow (FLW-0012), and claimed sites on the frame
buffers' keep-outs (DPL-0033, 13 cells). With those fixed, global routing of
the top at ``4100174`` met setup by 0.690 ns and hold by 0.389 and 0.092 ns
at slow and fast on the flow's estimate, with no overflow.

3 Run 6b, the top at ``4100174``
================================

Run 6b rebuilt the top in the working build folder on the partition of run
6a. The flow's final timing, which reads the same extraction and corners as
sign-off (``runs/timing_correlation.rst``), and ``make clock-report`` gave::

    [INFO FLW-0034] slow: worst setup 0.414 ns, worst hold 0.239 ns
    [INFO FLW-0034] fast: worst setup 2.986 ns, worst hold 0.061 ns
    met    skew 0.609 ns over all clk_dsp flops, 3.856 to 4.466 (limit 0.8)
    met    insertion 4.466 ns (limit 5.1)
    met    skew 0.287 ns over all clk_dsp flops, 1.714 to 2.001 (limit 0.8)
    MISSED clk_dsp slew over its limit at 46 of 2156 pins, worst 0.345 ns at clkbuf_0_clk_dsp_antenna1_tap_4_net/A

The taps now sit on their trunk points (``clk_dsp_antenna0_tap_4`` at
(1025.0, 1207.7)), and the union skew is within the plan's 0.7 ns at both
corners. The clock-pin slew at typical still reaches 0.270 ns at 51 pins,
all on leaf nets whose buffer the legalizer moved out of the dense band
between the frame buffers, 270 um from its sinks. The placement estimate
reads those wires at 0.07 ns, so the repair at the tree does not see them.

4 A forced split, withdrawn
===========================

Commit ``ca4e0be`` split every leaf net that reached past two cluster
diameters whatever its estimate. On the release build it strung six
single-load buffers in front of a frame buffer's read clock, which then
arrived at 4.67 ns against its capture flops' 4.1 ns, and global routing
read clk_dsp setup at -0.342 ns on the read paths (4100174: +0.690 ns). It
was reverted at ``ef1598a`` before the release run's tree stage was redone,
so the release is built from scripts equal to ``4100174``'s. The leaf slew
at typical stays open, with its cause, in ``signoff/pending``.
