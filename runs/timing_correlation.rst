.. ---------------------------------------------------------------
.. timing_correlation.rst
.. Final-stage timing against sign-off on run 5
.. ---------------------------------------------------------------

=====================================
Timing Correlation of the Final Stage
=====================================

The final stage (``flow/final.tcl``) extracts each routed level and times it
at the slow and fast corners. Sign-off extracts the same layout again and
times it with the same SDC. On the layouts of run 5 (commit ``89eac17``) the
two disagreed by 0.587 ns in the top's setup slack, so the flow's own figure
could not be used to judge a layout or an ECO. Every figure below was read
from run 5's databases or from its sign-off folders
(``build/signoff-runs/antenna`` and ``build/signoff-runs/top``), and the
flow's new figures come from ``flow/final.tcl`` run again on copies of run
5's routed databases.

1 Figures
=========

The worst slack of each level and check is given in the following table, in
ns. Sign-off's figures are the worst of its functional mode. The flow's
figures before the change are those of run 5's final log, in which setup
covered only the clock path groups.

=========  ===========  ========  ===========  ==========
Level      Check        Sign-off  Flow before  Flow after
=========  ===========  ========  ===========  ==========
Top        Setup, slow  -1.019    -0.432       -1.019
Top        Hold, slow   -0.007    +0.061       -0.007
Top        Hold, fast   +0.056    +0.045       +0.056
Top        Setup, fast  +3.007    not timed    +3.045
Partition  Setup, slow  +1.373    +1.368       +1.373
Partition  Hold, slow   +0.307    +0.262       +0.307
Partition  Hold, fast   +0.074    +0.087       +0.074
Partition  Setup, fast  +2.905    not timed    +2.914
=========  ===========  ========  ===========  ==========

The flow now also counts 10 failing setup endpoints at the top (TNS
-4.245 ns), as sign-off does, and its load and slew report names the same
pins (``gain2190/X`` at 678 fF against 600 fF).

2 Cause
=======

Both sides run OpenRCX with the same rules file, and sign-off's via
resistances are those of the technology LEF. The flow's ``9_final.spef`` is
identical to sign-off's typical SPEF, apart from its date. Sign-off then
times the slow corner with 12% more capacitance and the fast corner with 12%
less, resistance unchanged, as the headers of its corner files show::

    slow_1p08V_125C.spef:*C_UNIT 1.12 PF
    fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

The flow read its nominal extraction into both corners. The nets of the
top's worst path, from ``feed[0].u_reader.slot_class[0]`` to
``period_index[7]``, are long top routes on weak drivers, so the 12% fell
almost entirely into the slack. Their wire capacitance is given in the
following table.

===============================  ==========  ===============  ===============
Driver                           Flow (fF)   Sign-off, slow   Sign-off, fast
===============================  ==========  ===============  ===============
``gain2304/X`` (buf_1)           111.6       125.0            98.2
``_06227_/Y`` (inv_4)            130.1       145.7            114.5
``_09038_/Y`` (nand4_1)          117.8       131.9            103.7
``gain1414/X`` (buf_8)           45.1        50.5             39.7
===============================  ==========  ===============  ===============

The same two lines of the worst path read as follows, first in the flow's
report of run 5 and then in sign-off's::

     3    0.13    0.80    0.70    4.97 ^ gain2304/X (sg13g2_buf_1)
     1    0.12    2.15    1.73   10.08 v _09038_/Y (sg13g2_nand4_1)
     3  141.5614    0.8878    0.7679    5.0891 ^ gain2304/X (sg13g2_buf_1)
     1  134.3335    2.3944    1.9255   10.6226 v _09038_/Y (sg13g2_nand4_1)

Each factor was tried alone on the top in a session of one corner. Sign-off's
slow SPEF alone moved setup from -0.432 to -1.019 ns and slow hold from
+0.061 to -0.007 ns. The mode and the order in which SDC and SPEF are read
moved the top by less than 1 ps.

At the partition the capacitance moved setup by 0.109 ns and slow hold by
0.045 ns, and two other differences showed. The flow timed its own mode, in
which ``scan_en`` is free, and its setup summary covered only the clock path
groups. Its +1.368 ns was a clock-gating check from ``scan_en`` to
``u_gate1.u_gate`` that sign-off's modes don't have, while sign-off's worst
(+1.373 ns) is a recovery check from ``rst_dsp_n`` in the asynchronous group,
which the summary left out. The SDC was also read before the parasitics, so
the port budgets referred to the register nearest a mean clock arrival
without wires. That alone put the recovery path 21 ps off.

Derates, clock uncertainty, propagated clocks and the partition's views are
the same on both sides. Both read the SDC with the 5% derates and the
specification's uncertainty, propagate every clock once the tree is built,
and give the top the partition's routed abstract.

3 Change
========

``flow/final.tcl`` now writes three extractions: ``9_final.spef`` at nominal,
as before, and ``9_final_slow.spef`` and ``9_final_fast.spef`` with the
capacitance scaled by ``adjust_rc`` to 1.12 and 0.88. Note that the factors of
``adjust_rc`` count from the extraction, not from the previous call. Each
corner reads its own file, once before the SDC, so that the port budgets
refer to the extracted clock arrival, and once after it, so that the loads
the SDC sets are timed. The stage times the functional mode, as sign-off
does, and writes ``reports/final_slack.txt``, the worst setup and hold over
every path group at each corner, with one line in the log::

    [INFO FLW-0034] slow: worst setup -1.019 ns, worst hold -0.007 ns
    [INFO FLW-0034] fast: worst setup 3.045 ns, worst hold 0.056 ns

The remaining difference is at fast setup on the top (38 ps). Both corners
share one session, so the SDC picks one reference register for both, the one
nearest the mean at each corner at once. Sign-off picks one for each corner.
The fast worst path starts at ``frame_strobe``, so it carries that
difference.

4 Wire estimates for repair
===========================

Repair at global route reads ``estimate_parasitics -global_routing``, with
the layer values of the platform's ``setRC.tcl``. Those were compared with
run 5's nominal extraction in two ways: by fitting each layer's resistance
and capacitance per um of routed wire over every signal net of both levels,
and by routing run 5's ``7_global_route.odb`` again and comparing the
estimate of each net longer than 300 um with its extraction. The
per-layer values are given in the following table (resistance in ohm/um,
capacitance in fF/um).

=========  ==============  ===============  =================  ==============
Layer      Platform R, C   Extracted R      Extracted C,       For repair
                                            top / partition    R, C
=========  ==============  ===============  =================  ==============
Metal1     8.55, 0.000     0.69             0.156 / 0.137      0.69, 0.150
Metal2     2.54, 0.169     0.44             0.108 / 0.133      0.44, 0.130
Metal3     1.54, 0.183     0.44             0.156 / 0.166      0.44, 0.170
Metal4     0.631, 0.166    0.44             0.154 / 0.155      0.44, 0.145
Metal5     0.684, 0.086    0.44             0.180 / 0.134      0.44, 0.175
TopMetal1  0.0128, 0.111   0.0126           0.101 / not used   0.0126, 0.170
=========  ==============  ===============  =================  ==============

TopMetal1 has no entry in ``setRC.tcl`` and takes the LEF's values. The
platform sets 2 ohm for Via1 to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for
TopVia2, a tenth of the LEF's 20, 4 and 2.2 ohm, which the extraction uses.
The repair values of capacitance are per um of global-route length, fitted
to the top's nets longer than 300 um. Global routes run 8% (Metal5) to 42%
(TopMetal1) longer than the routed wires, and the pin access that they leave
out adds about 1 fF a pin. Resistance is the extracted value.

The estimate of each long net against its extraction is given in the
following table as the median ratio of capacitance.

================================  =========  ============  =========
Nets longer than 300 um           Count      Platform      Repair
================================  =========  ============  =========
Top, all                          1,332      0.80          0.91
Top, mostly on Metal5             213        0.60          0.95
Top, mostly on TopMetal1          19         0.66          1.04
Partition, all                    1,796      1.07          1.01
Partition, mostly on Metal5       14         0.85          1.31
================================  =========  ============  =========

On the worst path, ``_09038_/Y`` was estimated at 55 fF against 118 fF
extracted, which helps explain why global route reported +0.174 ns on the top
in run 5.
``set_wire_parasitics`` in ``flow/platform.tcl`` now sets the repair values
for every corner of a session, with the capacitance scaled by 1.12 at slow
and 0.88 at fast, and the LEF's via resistances. Placement still uses the
platform's wire values.

The top was taken again from run 5's ``6_cts.odb`` through run 5's global
route, routing and the new final stage, with only the estimate changed. The
results are given in the following table.

============================  ====================  =====================
Figure (top)                  Run 5                 Repair values
============================  ====================  =====================
Setup at global route (ns)    +0.174                +0.145
Setup, final, slow (ns)       -1.019, 10 endpoints  -0.407, 3 endpoints
Hold, final, slow, fast (ns)  -0.007, +0.056        +0.060, +0.103
Slew and load violations      4 and 8               none
Router violations             0                     0
============================  ====================  =====================

The remaining miss runs through ``_09038_/Y`` again (0.13 pF at slow). In
run 5 the routed wire of that net was 25% longer than its global route, and
repair at global route stops with no setup margin. The partition's global route was repeated
the same way and lost 0.14 ns of estimated setup slack, for 29 more cells.

5 Not compared
==============

- Sign-off was not run on the trial layout of section 4. Its figures come from
  the flow's final stage, which now agrees with sign-off on run 5.
- The shift mode is timed only by sign-off. In run 5 its hold slack was
  within 0.3 ps of the functional mode's at both levels.
- The typical corner is not timed by the flow.
- The partition's abstract views are written from the nominal extraction at
  every corner, so the top's slow figures at the partition's pins rest on
  nominal partition wires, on both sides.
- ``scripts/clock_tree_report.tcl`` and the flat timing read the nominal
  extraction at the slow corner. That is why flat timing gave -0.432 ns for
  run 5.
- The fanout violations at repair buffers (fanout 9 to 16 against 8) were not
  investigated.
