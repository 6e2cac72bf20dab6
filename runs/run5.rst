.. ---------------------------------------------------------------
.. run5.rst
.. Clean rebuild of both levels at RTL freeze
.. ---------------------------------------------------------------

==================================
Run 5: Clean Rebuild at RTL Freeze
==================================

Run 5 rebuilt both levels from a clean checkout of commit ``89eac17`` with
``make signoff THREADS=12``. That commit holds the RTL declared frozen (section
3), with the DAC valid history and the clock gates that open in reset. Run 4
had been built from older RTL, so its layouts no longer matched the sources.

1 Partition
===========

The partition's figures are given in the following table, from the flow's
final stage and from ``signoff run signoff/duc_antenna.toml``
(``build/signoff-runs/antenna``).

===================================  ===================  ===================
Figure                               Run 4 (``668005f``)  Run 5 (``89eac17``)
===================================  ===================  ===================
Logic cells after synthesis          28,764               28,927
Placed cells                         33,465               33,682
Outline (um)                         999.8 x 1243.6       996.96 x 1236.06
Utilization, placed                  60.4%                60.4%
Setup WNS, sign-off (ns)             +1.429               +1.373
Hold WNS, sign-off (ns)              -0.034 (fast)        +0.074
SRAM ``B_DOUT`` load (fF, limit 64)  70.65                within the limit
clk_dsp latency, mean (ns)           not recorded         1.854
Register clock skew (ns)             not recorded         0.503
Port register skew (ns)              not recorded         0.264
Clock-pin slew at typical (ps)       not recorded         47.8
IR drop                              0.15%                0.14%
Power, workload (mW)                 not recorded         54.1
Router violations, DRC, LVS          0, 0, pass           0, 0, pass
===================================  ===================  ===================

Sign-off passed every check of the partition but the mutants and two pending
rows of run 4, which no longer failed and were removed::

    fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row duc_antenna:slack:hold/*/fast_1p32V_m40C: remove the row
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The mutant miss follows from the gates that open in reset, as
``doc/verification.rst`` section 7 explains, and stands in
``signoff/pending``. The partition's figures were written to
``runs/signoff.csv`` by a run with ``--record`` on the same build.

2 Top
=====

The top's figures are given in the following table, from the flow's final
stage, ``signoff run signoff/caracara_duc.toml`` (``build/signoff-runs/top``)
and ``scripts/clock_tree_report.tcl``.

===================================  =====================================
Figure                               Run 5 (``89eac17``)
===================================  =====================================
Placed cells                         10,888 (7,001 logic  cells)
Setup WNS, flow, extracted (ns)      -0.432, 3 endpoints
Setup WNS, sign-off (ns)             -1.019, 10 endpoints
Hold WNS, sign-off (ns)              -0.007, one scan pat h
clk_dsp insertion, slow (ns)         4.250 (limit 5.1)
Skew over all clk_dsp flops (ns)     0.904 at slow (limit 0.8)
Partition port arrivals (ns)         2.034 to 2.109 (within 0.075)
Gated share                          95.7%
Gate enable slack, slow (ns)         4.31 to 4.38
Port register skew (ns)              0.526 (limit 0.5)
Clock-pin slew at typical (ps)       312 (limit 150)
IR drop                              0.20%
Power, workload (mW)                 238.6, partitions in cluded
Router violations, DRC, LVS          0, 0, pass
Gate simulation                      pass, every run from every start
===================================  =====================================

The setup miss runs from ``feed[0].u_reader.slot_class[0]`` to
``period_index[7]`` through long top nets that repair at global route left on
weak drivers::

     3  141.5614    0.8878    0.7679    5.0891 ^ gain2304/X (sg13g2_buf_1)
     1  134.3335    2.3944    1.9255   10.6226 v _09038_/Y (sg13g2_nand4_1)
    fail setup/func/slow_1p08V_125C: -1.0193 ns (at least 0), feed[0].u_reader.slot_class[0]$_DFFE_PN0P_/Q to period_index[7]$_DFFE_PN0P_/D; 10 of 3444 endpoints miss

The same nets break the load and slew limits. An ECO round of
``repair_design`` and ``repair_timing`` on the routed database, with the
extracted parasitics, is the next step and was not run. One net
(``net2405`` at ``complete_data[15]``) kept an antenna ratio of 228 against
200 on Metal2.

The project's own checks ran after sign-off. The floorplan check and the scan
shift simulation passed at both levels, as did the four-state simulation of
the RTL. The four-state simulation of the final top netlist failed: after
reset ``scan_out[23:20]`` reads unknown in functional mode, which is not yet
diagnosed::

    FAIL 1220700 ps: scan_out is X00000
    FOUR-STATE CHECK FAILED: 782 unknown or nonzero outputs

Because that target stopped ``make own-checks``, the TopMetal2 spacing check
and flat timing were run afterwards on the same build (section 4). Every
check's failing case failed as it must.

3 RTL freeze
============

The RTL is frozen at commit ``89eac17``. Later RTL changes need a reason from
a report, a review or a failing test. The measured areas of run 5 and the
outline that 52% partition utilization gives are given in the following
table. The outline follows ``doc/floorplan.rst`` section 1.

==================================  ===================================
Quantity                            Run 5
==================================  ===================================
Partition cell area, routed         539,797 um2
Partition macro area                192,533 um2 (two 256x32 SRAMs)
Partition outline                   996.96 x 1236.06 um
Partition utilization               52% at the floorplan, 60.4% routed
Top cell area, placed               181,095 um2
Top macro area, own                 602,600 um2 (four 512x32 SRAMs)
Top bounding box                    4098.72 x 2562.84 um (ratio 1.599)
Die area of the L                   7.88 mm2 (three quarters of the box)
Placed cells, both levels           4 x 33,682 + 10,888 = 145,616
==================================  ===================================

4 Own checks after sign-off
===========================

The TopMetal2 spacing check and flat timing were run on the same build with
``make check-tm2 check-flat-timing``. The spacing check passed. Flat timing of
the four partition netlists under the top, with each level's extraction, is
given in the following table (WNS in ns over every endpoint of the clock).

========  =====  ======  ======  ======
Clock     Mode   Corner  Setup   Hold
========  =====  ======  ======  ======
clk_dsp   func   slow    -0.432  +0.077
clk_dsp   func   fast    +2.832  +0.047
clk_dsp   shift  slow    +19.93  +0.077
clk_fh    func   slow    +8.017  +0.061
clk_ring  func   slow    +19.45  +0.448
========  =====  ======  ======  ======

The flat setup miss (3 endpoints, TNS -0.897 ns) is the flow's own final
figure and the same long top nets as sign-off's -1.019 ns, which reads its own
extraction. Flat hold is met at both corners in both modes.
