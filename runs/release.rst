.. ---------------------------------------------------------------
.. release.rst
.. Release 1.0 run and its verdicts
.. ---------------------------------------------------------------

=====================================
Run 7: Release 1.0 Build and Sign-off
=====================================

Run 7 is the build of release 1.0. It was made in a clean clone of the
repository under ``/var/cache`` with an empty build folder and an empty
``HOME``, with ``make signoff THREADS=8`` (the sign-off runs with ``-j 8``).

1 How the run was made
======================

The clone was made at ``4100174`` at 02:01. The partition was built from its
sources to GDS (02:22), signed off (02:36, with ``--record``), and the top
was built through placement. Its tree stage was stopped twice: once to take
``ca4e0be``, a change of the top's clock script only, and once to take
``ef1598a``, which reverted it (``runs/run6.rst``, section 4). Each time the
clone was brought to the new commit and ``make signoff`` was started again
with the parts after the partition's sign-off (``SIGNOFF_PARTS`` from
``signoff-top`` on). The content stamps then rebuilt the top from its tree
stage on (02:58) to GDS (03:10), signed it off (03:31) and ran every later
part. No script that any partition stage or any top stage before the tree
reads changed between ``4100174`` and ``ef1598a``, and the top's clock script
of ``ef1598a`` is that of ``4100174``, so the build is that of a clean
checkout of ``ef1598a``. The partition, from the clone at 02:01 to its
sign-off, took 35 minutes; the top's part, from its tree stage to the end of
the checks, about 50 minutes.

2 Sign-off
==========

``signoff run`` gave these verdicts (``build/signoff-runs/``)::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants
    SIGNOFF FAIL caracara_duc (not signed off): 24 passed; failed: routing, drc, electrical; open: clocks, levels

The failures of the top are given with their report lines::

    fail rule/NW.b1: 116 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1062.88, 2063.88) ...
    fail shorts: 4 shorts: VDD to the obstruction of u_antenna0 on Metal1 at 510.960 7.700 um, ...
    fail slew/func/slow_1p08V_125C: 2 pins over; worst feed[1].u_frame_buffer.u_sram/B_REN 0.6126 ns (at most 0.5952), ...
    fail slew/func/typ_1p20V_25C: 269.93 ps (at most 150), feed[3].u_reader.data_word[10]$_DFF_PN0_/CLK; 47 of 1668 pins over

Their causes:

- NW.b1: global routing now removes every placement blockage before the
  fill, so that the fill covers the port-buffer band. The frame buffers'
  keep-out blockages went with them, and fill cells stand against the
  macros' wells at x = 1062.88 um. Only the band's blockages need to go.
  This was found in this run and is not fixed.
- Shorts: the band row's upper followpin reaches to 7.78 um, and the
  partition abstract's Metal1 obstruction starts 0.36 um below the partition
  edge at 7.98 um. The layouts themselves keep 0.2 um apart. Ending that
  rail at the row edge is not built.
- Load slew at frame buffer 1's read enable and memory enable: a weak driver
  that repair at global route left. An ECO resize on the routed database is
  not built.
- Clock-pin slew at typical: leaf buffers of the reader and crossing flops
  were legalized out of the dense band between the frame buffers and drive
  sinks about 270 um away, which the tree's placement estimate reads at
  0.07 ns.

``signoff run --release`` was run on both levels
(``build/signoff-runs/antenna-release`` and ``top-release``)::

    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants
    SIGNOFF FAIL caracara_duc (not signed off): 25 passed; failed: routing, drc, clocks, electrical, levels

3 Figures
=========

The figures of the release run are given in the following table.

=====================================  ==========================  ==========================
Figure                                 duc_antenna                 caracara_duc
=====================================  ==========================  ==========================
Setup WNS, slow (ns)                   +1.485                      +0.414
Hold WNS, fast / slow (ns)             +0.121 / +0.413             +0.064 / +0.237
Outline (um)                           996.96 x 1236.06            4098.72 x 2562.84 (L)
Die area (um2)                         1,232,302                   10,504,364 (bounding box)
Placed cells / logic cells             33,623 / 28,927             11,821 / 6,999
Utilization, routed                    60.3%                       55.2% of the free core
IR drop                                0.14%                       0.24%
Power, workload (mW)                   53.9                        240.9 (block)
Port register skew (ns)                0.039                       0.217
DRC / LVS                              0 / pass                    116 NW.b1 / pass
=====================================  ==========================  ==========================

The project's clock-tree report (``runs/clock_tree_report.txt``) reads, over
every clk_dsp flop of both levels, skew 0.609 ns at slow (3.856 to 4.466) and
0.287 ns at fast (1.714 to 2.001), insertion 4.466 ns, partition ports within
0.058 ns and 94.9% of 12,503 flops behind a regional gate; every target but
the clock-path slew is met. The sign-off's own ``clock_skew_ns`` figure of
the top, 0.979 ns, is its report of the top's own tree with the partitions'
pins as sinks, not the spread of flop arrivals.

4 Project checks
================

The project's checks gave the following results. Every failing case failed as
it must (floorplan, top floorplan, clock-tree report, views read-back, scan
shift, four-state, TopMetal2 spacing, flat timing).

==============================  ==============================================
Check                           Result, run 7
==============================  ==============================================
Floorplan, both levels          pass; strip under the partitions 7.98 um, notch
                                strip 37.38 um, channels 30.24 um, band of one
                                row, 132 port buffers below their pins
Clock-tree report               skew, insertion, ports, gated share and enable
                                paths met; clock-path slew over its limit at
                                leaf nets of the top (46 pins at slow, worst
                                0.345 ns)
Hand-off views and read-back    built; read-back within 0.050 ns at slow and
                                fast
Scan shift                      pass, 5 chains (partition) and 24 (top)
Four-state after reset          pass at both levels, 811 clk_dsp samples
TopMetal2 spacing               pass
Flat timing                     clk_dsp setup +0.661 ns, hold +0.057 ns, every
                                mode and corner met, but the check fails on its
                                own rule that no warning may stand: reading the
                                top's netlist and SPEF gives 911 warnings
                                "object 'NULL' not found", not diagnosed
==============================  ==============================================

``make signoff`` ended with ``signoff: failed: signoff-top clock-report
own-checks``. The commit recorded by the views' manifest and the clock-tree
report is ``ef1598a-dirty``: the clone's ``runs/signoff.csv`` had been
rewritten by the ``--record`` runs, and ``doc/integration_figures.rst`` by
``make integration-figures``, both copied into this commit.

The stricter antenna deck of the top's GDS (``make antenna-strict``, the
kit's deck counting only diodes, run once by hand with absolute paths after
the target's first attempt could not write its report) gave 88 markers, all
inside macros: 62 inside the frame-buffer SRAMs (the kit's layout) and 26
inside the partitions. The largest value the deck reports is 247.4 inside
frame buffer 2 at (1431.94, 1897.31) um and 226.1 inside partition 0 at
(654.67, 1124.51) um, against the limit of 200, of which up to 220 may stand.
No marker lies on the top's own nets, the nets across the partitions' edges
included. The markers inside the partitions were not traced to their nets.
