.. ---------------------------------------------------------------
.. release2.rst
.. Release 1.1 run and its verdicts
.. ---------------------------------------------------------------

=====================================
Run 9: Release 1.1 Build and Sign-off
=====================================

Run 9 is the build of release 1.1. It was made in a clean clone of the
repository at ``e824620`` under ``/var/cache``, with an empty build folder, an
empty ``HOME`` and the command ``make signoff THREADS=8`` (the sign-off runs
with ``-j 8``), started once and not stopped. Every part ran to its end.

1 Sign-off
==========

``signoff run`` gave these verdicts (``build/signoff-runs/``)::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

``lock`` reads not applicable in the clone, whose parent folder holds no
locked copy; the working checkout's copy of the locked limits is unchanged.
``record`` wrote the figures to ``runs/signoff.csv``. The partition is open
on its mutant draw alone, and the top on its
``levels`` check alone, which reads the partition's verdict. Every other
check of both levels passed, the top's DRC, routing, electrical and clock
checks among them, which failed in run 7.

2 Figures
=========

===============================  ======================  ======================
Figure                          duc_antenna             caracara_duc
===============================  ======================  ======================
Setup, slow corner              +1.485 ns               +0.252 ns
Hold, worst corner              +0.121 ns (fast)        +0.139 ns (fast)
Clock-pin slew, typical         met                     103.3 ps, 0 of 1,668 over
Port-register skew, slow        0.039 ns                0.245 ns (clk_dsp)
Worst load slew, slow           met                     0.409 ns (limit 0.595)
DRC, routing, LVS, antennas     pass                    pass
Static IR drop                  0.14%                   0.24%
Placed cells                    33,623                  12,112
Cell area                       538,501 um2             240,239 um2
Power, workload                 53.9 mW                 241.1 mW
Mutants, all and control        24 of 30, 18 of 20      26 of 30, 16 of 20
===============================  ======================  ======================

The clock-tree report (``make clock-report``) gives, over every ``clk_dsp``
flop of both levels, a skew of 0.604 ns at slow and 0.262 ns at fast, an
insertion delay of 4.431 ns, partition clock ports within 0.040 ns and 94.9%
of 12,503 flops behind a clock gate. The run took 92 minutes, from 05:52 to
07:24. The partition's figures equal those of run 7, since nothing that it
reads changed but the fill's keep-outs, which its layout did not need.
The worst paths are in ``runs/worst_paths_antenna.txt`` and
``runs/worst_paths_top.txt``, the clock-tree report excerpt in
``runs/clock_tree_report.txt``.

3 The project's checks
======================

===================================  ========================================================
Part                                 Result
===================================  ========================================================
``clock-report``                     fail: clock-path slew at 5 buffer inputs of ``clk_fh``
                                     and ``clk_ring`` (0.205 and 0.222 ns at slow, limit 0.2);
                                     every ``clk_dsp`` pin and every register clock pin met
``clock-report-case``                pass (the long partition tree misses insertion and skew)
``check-floorplan`` and its cases    pass; channels at most 30.24 um, strip under the notch
                                     36.96 um, strip under the partitions 8.40 um
``views``, ``check-views``, case     pass; read-back within 0.050 ns at slow and fast
``own-checks``                       pass: scan shift through 5 and 24 chains, four-state,
                                     TopMetal2 spacing, flat timing in both modes at slow
                                     and fast (setup +0.277 ns, hold +0.133 ns at worst)
``own-check-cases``                  pass
===================================  ========================================================

``make signoff`` therefore ended with ``signoff: failed: clock-report``.

4 Stricter antenna deck
=======================

``make antenna-strict`` was run once on the top's GDS of this run, after
``make signoff``. It reports 70 markers (release 1.0: 88). 46 lie inside the
frame-buffer SRAMs and the partitions (largest ratio 215.1, inside a frame
buffer). 24 lie in the top's own area near (1955, 1298) um, beside the clock
root: cumulative Ant.b markers of Metal4, Metal5, TopMetal1 and TopMetal2,
six a layer, whose ratio field reads 87.7. They were not diagnosed.
``signoff``'s own antenna check passes at both levels.
