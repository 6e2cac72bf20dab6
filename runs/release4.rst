.. ---------------------------------------------------------------
.. release4.rst
.. Release 1.4 power recovery and its runs
.. ---------------------------------------------------------------

============================================
Runs 14 to 18: Release 1.4 Power Recovery
============================================

Release 1.4 is a full-layer revision of both levels. The output format change
of release 1.3 is part of the RTL (``af43a6e``), and the block's workload
power is to come down by at least 12% with every target of release 1.3 held.
Power is judged only by the sign-off command's ``power`` check: the workload
run of the testbench on the final netlist, with extracted parasitics, at the
typical corner. Its groups are the command's own (``clock``, ``sequential``,
``combinational`` and ``macro``), read here as clock tree, registers, logic
and memories.

Five runs decided the release. Run 14 built the folded design with release
1.3's flow, as the starting point. Runs 15 and 16 built the new clock trees
and placement, run 17 is the release run, and run 18 tried release 1.3's
partition core and missed the clock skew target.

1 Where the power went
======================

Run 14 is ``make antenna-gds antenna-abstract top-gds top-final THREADS=8`` in
a clean build folder at ``ddb9207`` (release 1.3's flow on the folded RTL),
with ``signoff run --only power`` on each level. The power by group is given in
the following table, against release 1.3's sign-off (run 13). The block is
four partitions and the top's own cells, since the ``--only power`` run of the
top counts the partitions at their Liberty's figure, which is none.

============================  ==============  ==============  ==============
Group (mW)                    Partition       Top's own       Block
============================  ==============  ==============  ==============
Clock tree                    17.93           13.45           85.17
Registers                     20.11           6.41            86.85
Logic                         15.13           1.06            61.58
Memories                      0.46            4.80            6.64
Total, run 14                 53.63           25.71           240.23
Total, run 13 (release 1.3)   54.09           25.7            242.1
============================  ==============  ==============  ==============

The power report by instance showed three causes:

- Tree buffers. The partition's 709 ``sg13g2_buf_16`` drew 17.5 of its
  17.9 mW of clock tree. The builder had sized every level for skew, with
  clock-pin slews of 30 to 60 ps at slow against a build limit of 160 ps, and
  added 165 dummy loads to even out its levels. The top's 586 ``buf_16`` drew
  11.2 mW, most of them in the leaf trees below its taps.
- Gain buffering. Placement's ``repair_design -buffer_gain 4.0`` left 2,862
  buffers on wide data fanouts of the partition, which timing did not need
  (release 1.3 met setup by 1.3 ns there). They switch with their nets and
  drew 5.2 mW, a third of the partition's logic.
- Registers. The 3,151 partition flops draw 20 mW, 6.3 uW each. Of these, the
  1,386 that load under an enable draw 6.7 mW. Their clock pins switch in
  every cycle.

The clock tree cells of run 14 at the slow corner, from section 8 of the
clock-tree report, are given in the following table. Levels count the cells
between the clock pin and a sink.

=======================  ==========================  ==========================
Cells                    Partition, ``clk_dsp``      Top, ``clk_dsp``
=======================  ==========================  ==========================
``buf_16``               634                         354
``buf_8``                2                           44
``buf_4``                8                           0
``buf_2``                0                           213
``dlygate4sd3_1``        0                           98
Dummy loads              170                         134
Clock gates              2                           4
All tree cells           816                         847
Levels to a sink         13 to 17                    15 to 27
=======================  ==========================  ==========================

2 Partition
===========

The partition's clock tree was rebuilt for power in ``flow/cts_duc_antenna.tcl``
and ``flow/cts_sizing.tcl``, and judged at the clock tree and at global route
with the workload activity of run 13 on the estimated wires. That estimate
came within 0.3 mW of sign-off's figure on release 1.3's partition. The tree
builder now adds no dummy loads, and after the build every tree buffer becomes
the smallest of ``buf_1`` to ``buf_16`` that keeps its slew limit at the slow
corner: 0.16 ns at a leaf driver (review item P2) and 0.08 ns above the
leaves, taken from the sinks up.

The first trial sized every buffer to 0.16 ns at the builder's buffer
distance of 150 um. Clock power fell from 18.0 to 5.1 mW, but the slower
levels lengthened the tree from 1.96 to 2.89 ns at slow, which with the
top's 2.6 ns of trunk would break the insertion limit of 5.1 ns. The
tighter limit above the leaves and a buffer every 300 um (one repeater at
most between branch points across the 997 x 1236 um partition) brought the
tree back to 1.84 ns at 5.7 mW. At 450 um no size kept the slew limit on the
longest branches (0.25 ns), and the stage stopped on its own check.

Gain buffering was then left out of placement. Its 2,885 buffers had given
the reset's recovery paths their margin, and without them those paths failed
by 0.615 ns at global route; a setup margin of 0.2 ns in the global-route
repair buffers them there, on a net that does not switch in service. The
partition's logic fell from 16.5 to 13.4 mW and its cell area from 508,397 to
468,122 um2 after the clock tree. A gain of 8 gave the same netlist as 4.

Run 15 built the partition to GDS with these changes and ran its sign-off
(``-D flow`` pointing at the build): 37.8 mW, but a register skew of
0.301 ns against the 0.3 ns that the plan allots the partition. One register
(``step_base[7]``) came 0.08 ns ahead of all others, on a leaf that the
balance had left 0.15 ns early. The early-leaf margin was set to 0.08 ns
(``9bd09dc``), and run 16 rebuilt the partition with it: skew 0.219 ns, mean
tree latency 1.710 ns at slow against 1.859 ns in release 1.3. The
partition's worst setup path is now the first halfband's shift enable into
its line registers (+0.484 ns at sign-off), a wide fanout that gain buffering
used to split (``runs/worst_paths_antenna.txt``).

3 Top
=====

The top's trees were changed in ``flow/cts_caracara_duc.tcl`` (``333ced3``)
and judged the same way. Its leaf trees lose their dummy loads and are sized
by the same pass. The buffers on the way to a partition or a clock gate keep
the trunk cell, since each size step there delays every partition flop and
the insertion limit leaves the trunks little room. Each antenna's registers
along its route hang on a register trunk of their own beside the partition's,
which carries their common delay once. The leaves are balanced to the
partitions' flops with chains of ``buf_1`` in place of the 98 delay gates,
since a buffer's delay follows the rest of the tree across corners, and aim
0.15 ns early for the delay that routing adds to small buffers (skew read
0.835 ns at global route without it). At the clock tree the top's own power
fell from 25.2 to 17.6 mW on the estimated wires, and its worst setup path,
the frame buffer read into the reader, gained from +0.354 to +0.476 ns.

Run 16 built the top at ``333ced3`` on run 16's partition: setup +0.481 ns
and hold +0.113 ns in the flow's final report, and every target of the
clock-tree report met at both levels, corners and modes (insertion 3.955 ns,
skew 0.430 ns at slow and 0.216 ns at fast, partition ports within
0.057 ns).

4 Release runs
==============

Run 17 is the build of release 1.4: ``make signoff THREADS=8`` in a clean
clone of ``333ced3`` under ``/var/cache``, with an empty build folder and an
empty ``HOME`` (the sign-off runs with ``-j 7`` in each lane). Its layouts
were ready after 49 minutes, and every part up to the partition's release bar
ran to its end after 88 minutes. Its databases equal run 16's. Its integration
figures then showed both outlines moved: the partition's core, sized from the
netlist at 52% utilization, came out one site (0.48 um) narrower with the
folded RTL, so the block is 1.92 um narrower than release 1.3's and its south
pins lie up to 1.44 um further west. The last part, the top's release bar,
was stopped for a build with release 1.3's core and was later run by itself
on the same build (``make signoff-release-top``, 14 minutes).

Run 18 was that build: ``973663d`` fixes the core at release 1.3's
987.36 x 1228.50 um, made the same way. Its partition signed off as run 17's
did (OPEN on its mutant draw; +0.410 ns setup and +0.098 ns hold in the
flow's final report), but its
clock-tree report missed the skew target at slow::

    MISSED skew 0.850 ns over all clk_dsp flops, 3.390 to 4.240 (limit 0.8)

The late registers (``carrier_running``, ``gate_request``, ``car_run`` and
the scheduler's stop requests, 4.240 ns) hang below ``clk_dsp_ungated0_tap_0``
on a leaf that the top's slew splits had cut four times, and after sizing
those four splits are ``buf_1`` in series (0.10 ns each), while the balance
aims each tap only by its mean. Run 18 was stopped during the top's sign-off,
``62dd263`` reverts the core, and release 1.4 is run 17. The fix, sizing the
splits and balancing leaves rather than taps, is not built.

``signoff run --record`` gave these verdicts (``build/signoff-runs/``)::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

``lock`` reads not applicable in the clone, whose parent folder holds no
locked copy. The partition is open on its mutant draw alone (24 of 30, at
least 26), and the top on its ``levels`` check alone, which reads the
partition's verdict. ``signoff run --release`` on both levels gave::

    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL caracara_duc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

A release takes no pending item, so the partition's mutant draw fails it, and
the top's ``levels`` check fails on the partition's release verdict. Every
other check passed at both levels, ``record`` among them, which compared the
figures with ``runs/signoff.csv`` of the recorded runs. The checks lane passed
every part: the clock-tree report and its case, the floorplan check and its
cases, the views and their read-back, the own checks (scan shift through every
chain, four-state simulation, TopMetal2 spacing, flat timing, the clock-gate
check) with their cases, and the format proof with its case.

The power by group of run 17 is given in the following table, against run 14
on the same RTL with release 1.3's flow (mW).

============================  ============  ============  ============  ============
Group                         Partition,    Partition,    Top's own,    Top's own,
                              run 14        run 17        run 14        run 17
============================  ============  ============  ============  ============
Clock tree                    17.93         5.67          13.45         5.89
Registers                     20.11         19.56         6.41          6.29
Logic                         15.13         12.09         1.06          1.04
Memories                      0.46          0.46          4.80          4.80
Total                         53.63         37.77         25.71         18.03
============================  ============  ============  ============  ============

The block draws 169.1 mW in run 17 (sign-off's top figure, each partition at
its own run's figure), against 242.1 mW in release 1.3 (run 13): 30.2% lower,
against the goal of 12%. The partition's goal of 47.6 mW and the block's of
213 mW are met.

The other figures of both levels are given in the following table, before
(run 14, release 1.3's flow) and after (run 17). Clock figures are those of
the clock-tree report at the slow corner unless a corner is named.

==================================  ====================  ====================
Figure                              Run 14                Run 17
==================================  ====================  ====================
Partition tree cells, clk_dsp       816: 634 ``buf_16``,  589: 16 ``buf_16``,
                                    2 ``buf_8``, 8        56 ``buf_8``, 49
                                    ``buf_4``, 170 dummy  ``buf_4``, 389
                                    loads, 2 gates        ``buf_2``, 77
                                                          ``buf_1``, 2 gates
Partition levels to a flop          13 to 17              10 to 13
Top tree cells, clk_dsp             847: 354 ``buf_16``,  750: 40 ``buf_16``,
                                    44 ``buf_8``, 213     63 ``buf_8``, 58
                                    ``buf_2``, 98 delay   ``buf_4``, 153
                                    gates, 134 dummy      ``buf_2``, 432
                                    loads, 4 gates        ``buf_1``, 4 gates
Top levels to a sink                15 to 27              15 to 35
Partition tree latency, mean        1.859 ns (run 13)     1.710 ns
Partition register skew             0.092 ns (run 13)     0.219 ns
clk_dsp insertion                   4.447 ns (run 13)     3.955 ns
Skew, every flop, slow              0.589 ns (run 13)     0.430 ns
Skew, every flop, fast              0.256 ns (run 13)     0.216 ns
Partition ports within              0.038 ns (run 13)     0.057 ns
Mean arrival, slow                  3.943 ns (run 13)     3.588 ns
Mean arrival, fast                  1.701 ns (run 13)     1.500 ns
Clock-path slew, slow, worst        0.161 ns (run 13)     0.178 ns
Clock-pin slew, typ., partition     36.1 ps (run 13)      104.3 ps
Clock-pin slew, typ., top           33.8 ps (run 13)      113.0 ps
Setup, partition (flow)             +1.455 ns             +0.484 ns
Setup, top (flow)                   +0.252 ns             +0.481 ns
Hold at fast, partition (flow)      +0.073 ns             +0.123 ns
Hold at fast, top (flow)            +0.108 ns             +0.113 ns
Partition cells                     33,504                33,193
Partition cell area                 537,962 um2           471,437 um2
Top cells                           12,482                12,265
Top cell area                       244,619 um2           221,404 um2
==================================  ====================  ====================

The tool's own lines for the partition's tree and the top's balance, from the
clock-tree stage of run 17::

    [INFO FLW-0066] clock tree buffers made smaller: 633
    [INFO FLW-0067] clock tree buffers grown back: 298
    [INFO FLW-0060] clk_dsp branch target 1.843 ns
    [INFO FLW-0062] clk_dsp delay buffers added: 19
    [INFO FLW-0068] clock tree buffers by cell: sg13g2_buf_1 78 sg13g2_buf_16 17 sg13g2_buf_2 423 sg13g2_buf_4 56 sg13g2_buf_8 59
    [INFO FLW-0063] clock tree slew at most 0.158 ns, at carrier0\[9\]$_DFF_PN0_/CLK
    [INFO FLW-0069] clock tree buffers made smaller: 671
    [INFO FLW-0073] partition trunk buffers kept at sg13g2_buf_16: 38
    [INFO FLW-0042] partition ports at 2.250 2.258 2.299 2.296 ns, leaf target 3.836 ns
    [INFO FLW-0072] clk_dsp delay buffers: 332
    [INFO FLW-0071] clock tree buffers by cell: sg13g2_buf_1 543 sg13g2_buf_16 43 sg13g2_buf_2 267 sg13g2_buf_4 123 sg13g2_buf_8 82

5 Not done, not met or not checked
==================================

- The mean ``clk_dsp`` arrival at the registers moves by more than the
  0.1 ns that review item P4 allows. The block does not add delay back at its
  root, which would cost tree power and insertion; the integration notes give
  the new figures as an interface change of release 1.4 (section 2), with the
  DAC and frame strobe windows at the pins recomputed. ``clk_fh`` and
  ``clk_ring`` arrivals moved too, and are given there.
- Routing added delay and load that the build limit of 0.16 ns allowed for:
  the worst clock-path slew at slow is 0.178 ns at the top and 0.163 ns in the
  partition, within the SDC's 0.2 ns, and 150 ps at typical keeps its margin.
- The partition's register skew uses 0.219 of its 0.3 ns.
- Registers were not put behind leaf clock gates. The 1,386 enable-loaded
  registers of the partition drew 6.7 mW in run 14, and gating them would
  remove only their clock pins' share of it, while each gate adds a branch to
  balance and an enable path to time at every corner. The goal was met
  without them.
- The partition's mutant draw stays at 24 of 30 with the same survivors, and
  the top's ``levels`` check open for it (``doc/verification.rst``,
  section 7).
- The clock-tree report's section 8 was first run on run 14's databases by
  hand with the partition's views of that run; run 17 ran it within ``make
  clock-report``.
- The strict antenna deck (``make antenna-strict``) ran on run 17's GDS
  outside ``make signoff``: 0 markers on both levels, every antenna ratio within 220.
