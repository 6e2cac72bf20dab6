.. ---------------------------------------------------------------
.. release3.rst
.. Release 1.2 run and its verdicts
.. ---------------------------------------------------------------

=====================================
Run 11: Release 1.2 Build and Sign-off
=====================================

Run 11 is the build of release 1.2. It was made in a clean clone of the
repository at ``646b258`` under ``/var/cache``, with an empty build folder, an
empty ``HOME`` and the command ``make signoff THREADS=8`` (the sign-off runs
with ``-j 8``), started once and not stopped. Every part ran to its
end. Against release 1.1 it adds the ``clk_fh`` band trunk and the buffered
chains of the slower clocks (``runs/run10.rst``), the diodes at SRAM inputs and
near-limit pins (``runs/antenna_strict.rst``), the clock-gate check, and the
release runs of both levels.

1 Sign-off
==========

``signoff run --record`` gave these verdicts (``build/signoff-runs/``)::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

``lock`` reads not applicable in the clone, whose parent folder holds no
locked copy; the working checkout's copy of the locked limits is unchanged.
``record`` wrote the figures to ``runs/signoff.csv``. The partition is open on
its mutant draw alone (24 of 30, at least 26), and the top on its ``levels``
check alone, which reads the partition's verdict. Every other check of both
levels passed.

``signoff run --release`` on both levels, the last two parts of ``make
signoff``, gave these verdicts (``build/signoff-runs/antenna-release`` and
``top-release``)::

    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL caracara_duc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

A release takes no pending item, so the partition's mutant draw fails it, and
the top's ``levels`` check fails on the partition's release verdict. Every
other check passed at both levels, ``record`` among them, which compared the
figures with ``runs/signoff.csv`` of the recorded run. At a release of over
10,000 cells ``signoff`` leaves out the kit's extra DRC rules, and says so.
``make signoff`` therefore ended with ``signoff: failed:
signoff-release-antenna signoff-release-top``; every other part passed. The
run took 113 minutes, from 13:35 to 15:28.

2 Figures
=========

The figures of both levels are given in the following table.

===============================  ======================  ======================
Figure                           duc_antenna             caracara_duc
===============================  ======================  ======================
Setup, slow corner               +1.478 ns               +0.339 ns
Hold, worst corner               +0.137 ns (fast)        +0.098 ns (fast)
Clock-pin slew, typical          27.3 ps                 33.8 ps, 0 of 1,668 over
Port-register skew, slow         0.046 ns                0.344 ns (clk_fh)
Worst load slew, slow            met                     0.364 ns (limit 0.595)
DRC, routing, LVS, antennas      pass                    pass
Static IR drop                   0.14%                   0.26%
Placed cells                     33,724                  12,513
Cell area                        539,113 um2             244,287 um2
Power, workload                  53.9 mW                 241.4 mW
Mutants, all and control         24 of 30, 18 of 20      26 of 30, 16 of 20
===============================  ======================  ======================

The clock-tree report (``make clock-report``) gives, over every ``clk_dsp``
flop of both levels, a skew of 0.589 ns at slow and 0.256 ns at fast, an
insertion delay of 4.447 ns, partition clock ports within 0.038 ns and 94.9%
of 12,503 flops behind a clock gate. Every pin of every clock tree meets the
SDC's clock-path transition at slow and 150 ps at typical; the worst buffer
inputs of the top are 0.161 ns (``clk_dsp``), 0.154 ns (``clk_fh``) and
0.081 ns (``clk_ring``) at slow, against 0.205 and 0.222 ns for the slower
clocks in run 9. The partition's figures equal those of its rebuild in
``runs/antenna_strict.rst``. The top's hold fell from +0.139 to +0.098 ns with
the frame-buffer diodes and the new tree (run 10c read +0.095 ns). The worst
paths are in ``runs/worst_paths_antenna.txt`` and
``runs/worst_paths_top.txt``, the clock-tree report excerpt in
``runs/clock_tree_report.txt``.

3 The project's checks
======================

The parts of ``make signoff`` after the two recorded runs gave these results.

===================================  ========================================================
Part                                 Result
===================================  ========================================================
``clock-report``                     pass: every target met at both levels, every corner and
                                     mode, at every pin of every tree
``clock-report-case``                pass (the long partition tree misses insertion and skew)
``check-floorplan`` and its cases    pass; channels at most 30.24 um, strip under the notch
                                     36.96 um, strip under the partitions 8.40 um
``views``, ``check-views``, case     pass; read-back within 0.050 ns at slow and fast
``own-checks``                       pass: scan shift through 5 and 24 chains, four-state,
                                     TopMetal2 spacing, flat timing in both modes at slow
                                     and fast (setup +0.360 ns, hold +0.121 ns at worst),
                                     clock-gate check on the RTL and four netlists (7 min)
``own-check-cases``                  pass, the clock-gate case included
===================================  ========================================================

4 Stricter antenna deck
=======================

``make antenna-strict`` was run on this run's GDS of both levels while the
sign-off parts ran, with four threads for the top and three for the
partition. It found no marker in either GDS::

    antenna-strict duc_antenna: 0 markers
    antenna-strict duc_antenna: every sum at most 220
    antenna-strict caracara_duc: 0 markers
    antenna-strict caracara_duc: every sum at most 220

Release 1.1 showed 70 markers on the top's GDS and 26 on the partition's
(``runs/antenna_strict.rst``).

5 What stays open
=================

The partition's mutant draw is the one miss, and the top's ``levels`` check
and both release verdicts follow from it. The draw caught 24 of 30 in runs
7, 9 and 11 with the same six survivors. For this release each survivor was
written into a copy of the RTL and compared with the unchanged RTL at every
output port after every ``clk_dsp`` and ``clk_ring`` edge of all eleven runs,
from a zero start and, for the lost resets, from random and all-ones starts
as well. None changed a port, while a caught mutant did
(``doc/verification.rst``, section 7). The carrier gate's inverted test
enable, a power fault, is now caught by the clock-gate check, which the
sign-off bench cannot hold, since it reads only the ports. The RTL is frozen,
so the row stays in ``signoff/pending`` with its figure.
