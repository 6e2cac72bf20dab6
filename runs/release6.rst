.. ---------------------------------------------------------------
.. release6.rst
.. Release 1.6 index and ring word crossings and its runs
.. ---------------------------------------------------------------

===========================================================
Runs 22 to 24: Release 1.6 Index and Ring Word Crossings
===========================================================

Release 1.6 mends two crossings in the top's RTL and lays the top out again.
The partition's sources, flow and settings are release 1.5's, and its layout
came out identical to run 21's. Run 22 is the development build in the
working checkout, and run 23 the release run in a clean clone. Run 24 repeats
the release run from an empty build at one commit, with the later checks and
tests, and gives the same layouts.

1 Faults and fixes
==================

The period index and aligned flag reached the receiver through a plain toggle
crossing (``u_index_fh_crossing``). The scheduler sends its status at a
boundary and again in the next cycle when a realignment acts there, so the
toggle was high for one ``clk_dsp`` cycle, half a ``clk_fh`` period. At the
``clk_fh`` phase that has no edge in that cycle the receiver kept the old
index with its aligned flag high until boundary 0 of the new alignment, up to
527 cycles later, and accepted frames that the specification drops. The
crossing now waits for the receiver's acknowledge, as the copy to
``clk_ring`` already did, and sends the status current when the acknowledge
returns. The new cases of ``realign`` and ``realign_early`` failed on the RTL
before the fix, with the bench's own lines::

    BENCH FAIL at 173035608 ps (dsp cycle 21262): ring packet 51 byte 5 is 10, expected 0e (mask ff)
    BENCH FAIL at 97719035 ps (dsp cycle 12007): dac0 differs from the model in samples 1056 to 1087 from boundary cycle 10888

The first is ``FRAMES_ACCEPTED`` reading 16 where 14 are expected, since both
frames sent while the scheduler was unaligned were taken. In the second the
frame of the old timeline was accepted after the receiver's jump to index 0,
which set its record after the clear, so the new frame for that slot was
dropped as a repeat and its pair sent muted. Both runs pass after the fix.

``CARRIER_ENABLE`` and ``RELEASE_OFFSET`` crossed into ``clk_dsp`` one
synchroniser per bit, so the bits of one write could resolve in different
cycles and the scheduler could take a word that was never written for a
cycle. ``rtl/duc_word_sync.sv`` now passes a synchronised word on only once it
equals that of the cycle before, the scheme of the format hold. RTL
simulation resolves every bit alike, so the proof ``make check-word-proof``
stands for the test, and its case, the copy without the compare, fails on a
mixed word (``word_whole``). The compare adds one cycle, so an enable write
now acts at a boundary when it takes effect more than 7 cycles before it
(Interface, section 9).

The sign-off crossing settings name the new synchronisers and the index
crossing's acknowledge. The verification plan, section 11, gives the unit
bench of the index crossing and the proofs with their figures.

2 Run 22
========

Run 22 built both levels with ``THREADS=8`` in the working checkout, whose
build folder began empty: the partition from 20:58 to 21:26 and the top from
21:26 to 21:56, from the RTL of ``935da35``. The top's global route read
+0.492 ns of setup at slow and the final stage +0.457 ns. A sign-off of the
top (``signoff run -j 6``, with a folder of its own) passed every check that
it reached and drew 25 of 30 mutants in all modules, below the 26 that the bar
needs (section 4). It was stopped before DRC had ended, to give the machine to
run 23. Run 22's final DEF files equal run 23's at both levels byte for byte,
so the thread count fixes the result.

3 Run 23
========

Run 23 is the release run of release 1.6. In a clean clone with an empty
``HOME``, make built both layouts at ``935da35`` with ``THREADS=8`` (21:26 to
22:32, beside run 22's sign-off and bench runs). The clone then
moved to ``6d46548``, whose RTL, flow, constraints and ``design.json`` equal
``935da35``'s, and ``make signoff THREADS=8`` ran there from 22:32 to
23:40 (68 minutes). Its stages found their content stamps unchanged and reused the
layouts, and it ran the sign-off of both levels, the release bars and the
project's checks on them.

The figures are given against run 21 in the following table. The
partition's equal run 21's in every row.

=========================================  ==========================  ==========================
Figure                                     Run 21 (``2e79a82``)        Run 23 (``6d46548``)
=========================================  ==========================  ==========================
Top synthesised cells                      7,704                       7,766
Top registers                              1,668                       1,705
Top placed cells                           12,840 (12,294 without      12,948 (12,453 without
                                           spares)                     spares)
Top cell area                              230,955 um2                 234,450 um2
Spare cells, top                           546 in 27 clusters: 345     495 in 24 clusters: 309
                                           gates and diodes, 76        gates and diodes, 72
                                           flops, 125 ties             flops, 114 ties
Spare fences, top                          27 of 22,776 um2            24 of 22,500 um2
Tie nets on Metal1 and Metal2 alone        126 of 126 / 125 of 125     126 of 126 / 114 of 114
Power, block (mW)                          171.50, top's own 18.46     171.80, top's own 18.75
Top's own power by group (mW)              clock 6.04, regs 6.57,      clock 6.17, regs 6.74,
                                           logic 1.05, buffers 4.80    logic 1.04, buffers 4.80
clk_dsp tree cells, top                    775                         811 (490 ``buf_1``, 165
                                                                       ``buf_2``, 42 ``buf_4``,
                                                                       71 ``buf_8``, 39
                                                                       ``buf_16``, 4 gates)
Insertion                                  3.997 ns                    3.977 ns
Skew over every clk_dsp flop, slow / fast  0.521 / 0.258 ns            0.511 / 0.238 ns
Partition clock ports, slow                within 0.063 ns             within 0.083 ns
Scheduler flops below the tap              124 flops, 3.647 to 3.708   97 flops, 3.570 to 3.648
``clk_dsp_ungated0_tap_0``                 ns                          ns
Mean clk_dsp arrival, slow / fast          3.418 / 1.433 ns            3.407 / 1.428 ns
Mean clk_fh arrival, slow / fast           1.816 / 0.736 ns            1.921 / 0.776 ns
Gated share                                94.8% of 12,797 flops       94.5% of 12,828 flops
Setup, partition / top                     +0.498 / +0.501 ns          +0.498 / +0.457 ns
Hold, partition / top                      +0.131 / +0.110 ns          +0.131 / +0.086 ns
Clock-pin slew at typical                  102.1 / 117.0 ps            102.1 / 109.2 ps
Port register skew, top                    0.223 ns                    0.115 ns
IR drop, partition / top                   0.08% / 0.24%               0.08% / 0.29%
Top mutants, all / control                 26 of 30 / not recorded     25 of 30 / 18 of 20
=========================================  ==========================  ==========================

The top's worst setup path is still the frame buffer read into the reader,
at +0.457 ns, and its worst hold path is now the fronthaul write data into a
frame buffer at fast, +0.086 ns (``runs/worst_paths_top.txt``). The sign-off
command's verdicts, the recorded runs and then the release bars::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL caracara_duc (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, frozen, rebuilt, faults

``make signoff`` ended with the following line::

    signoff: failed: signoff-release-antenna signoff-release-top

The floorplan check on the final layouts (``make check-floorplan-final``)::

    ok   registers within 250 um of spare gates: worst 214.8 um, u_chain0.u_nco.frequency\[21\]$_DFFE_PN0P_ to c02, 0 of 3151 beyond
    ok   126 spare tie nets on Metal1 and Metal2 with Via1, 0 elsewhere
    FLOORPLAN CHECK PASSED
    ok   registers within 250 um of spare gates: worst 206.6 um, feed\[3\].u_reader.rel_mute$_DFF_PN0_ to c13, 0 of 1705 beyond
    ok   114 spare tie nets on Metal1 and Metal2 with Via1, 0 elsewhere
    FLOORPLAN CHECK PASSED

The clock-tree report's summary lines of the top::

    met    skew 0.511 ns over all clk_dsp flops, 3.466 to 3.977 (limit 0.8)
    met    skew 0.238 ns over all clk_dsp flops, 1.473 to 1.711 (limit 0.8)
    met    insertion 3.977 ns (limit 5.1)
    met    gated share 94.5% of 12828 flops, 256 spare flops counted (limit 90%)
    clk_dsp_ungated0_tap_0           ( 1835.5,  1268.2)  out  3.074  slew 0.059  flops   97 at  3.570 to  3.648

The mean ``clk_dsp`` arrival stays within 0.011 ns of release 1.5's published
figures, so release 1.6 has no interface change of the clock. The project's
checks lane passed every part, the spare fault case included, which run 21
had listed as failed. The views were read back within 0.050 ns. The unit
bench printed the lags and the round trip of the verification plan, section
11, again. A CI rehearsal from a clean clone of ``6d46548`` with an empty
``HOME`` passed its 8 parts in 12 minutes beside run 23's sign-off, and one
of ``d762f79``, this record's commit, in 8 minutes. The stricter antenna deck
(``make antenna-strict`` in the clone after ``make signoff``) found 0 markers
on both levels' GDS.

4 Mutants
=========

The top's draw changed with the new module. It caught 25 of 30 in all
modules, one short of the bar, and 17 of 20 in control logic. Four survivors
are release 1.5's: the reader's ``rel_first`` and antenna 2's period counter
never reset, the toggle enable of the index crossing to ``clk_ring`` stuck at
1, and antenna 1's carrier 0 gate test enable inverted (verification plan,
section 7). The fifth is new, ``u_offset_sync.word_last`` never reset. The
register is rewritten in every clocked cycle, and after a reset it can differ
only while the synchronised word and the word passed on are both zero, so the
output never changes. ``make check-word-reset-proof`` proves that by
k-induction against a copy whose ``word_last`` keeps its value through a
reset, and its case, with ``word_taken`` kept too, fails in the base case.
Sign-off's own proof of the mutant ended undecided at its time limit. The
draw stands in ``signoff/pending``.

New status reads after the realignments one cycle after a boundary fail on a
copy with a plain toggle to ``clk_ring``. They do not catch the toggle enable
stuck at 1, which still sends each status, sooner than the acknowledged form,
within the 0.5 us of the Interface, section 6.3.

5 Run 24
========

Run 24 is ``make signoff THREADS=8`` in a clean clone of ``3b65eb0`` with an
empty ``HOME`` and an empty build folder, from 01:57 to 03:57 (120 minutes).
The layouts of both levels took 62 minutes. Against ``6d46548`` the commit changes no input
of a layout stage but the comments of the top's SDC. The following were
added to the checks lane and the bench:

- ``check-word-spread``: the capture spread of the ring words at their first
  synchroniser stages (verification plan, section 11);
- ``check-reset-window``: the lead and lag of a ``rst_dsp_n`` fall against
  the ``clk_fh`` edges of the receiver, with the Interface's new 8 ns and
  2 ns for a frame completing as the pin falls (Interface, section 9);
- ``check-index-crossing-meta``: the index crossing's unit bench with
  metastable samples in both synchronisers;
- ``reset_min``: frames completing on the last fh edge before a dsp reset and
  on the edge before it.

Both final DEF files and the top's netlist equal run 23's byte for byte, and
the GDS files differ only in the date fields of their library and structure
records, so the thread count again fixes the result. Every figure of both
sign-off reports equals run 23's but the bench's wall time, so the table of
section 3 holds for run 24, and ``runs/signoff.csv`` is unchanged by its
``--record``. The mutant draws caught the same counts with the same
survivors, 24 of 30 and 18 of 20 in the partition and 25 of 30 and 18 of 20 in
the top. In the top's control draw, sign-off's analysis this time set aside
the decoder's ``sample_valid`` stuck at 1 as a change of idle RAM pins and
drew one in its place that it proved equivalent, which run 23's draw had not
done; that analysis may not finish on a design of this size, so the draws can
differ in such a mutant from run to run. The verdicts and the last line of
``make signoff``::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL caracara_duc (not signed off): 28 passed; failed: mutants, levels; not applicable: lock, frozen, rebuilt, faults
    signoff: failed: signoff-release-antenna signoff-release-top

Every part of the checks lane passed, each case failing as it must. The new
checks printed these lines at slow and fast::

    u_scheduler.u_enable_sync    slow       8     3.280     4.851     1.571     8.138    <= 1
    u_scheduler.u_offset_sync    slow       9     3.238     4.604     1.367     8.138    <= 1
    u_scheduler.u_enable_sync    fast       8     1.327     1.952     0.624     8.138    <= 1
    u_scheduler.u_offset_sync    fast       9     1.311     1.870     0.558     8.138    <= 1
    slow       270    5.568/8.0   -0.723/2.0   u_receiver.written[248]$_DFF_PN0_/D, u_receiver.copy_index[8]$_DFFE_PN0P_/D
    fast       270    2.306/8.0   -0.326/2.0   u_receiver.written[248]$_DFF_PN0_/D, u_receiver.copy_index[8]$_DFFE_PN0P_/D
    lag after a still status     7.02 to 11.00 clk_dsp cycles (36008 changes)
    lag behind a busy crossing   8.02 to 21.00 clk_dsp cycles (4952 changes)
    round trip                   7 to 12 clk_dsp cycles, launch to next launch

A CI rehearsal from a clean clone of ``3b65eb0`` with an empty ``HOME``
passed its 8 parts in 10 minutes beside run 24's layouts. Of the items of
section 6, run 24 is a single ``make signoff`` from an empty build, the
routed spread of the ring word bits is judged by a check, the index crossing
to ``clk_fh`` is simulated with metastable samples, and the SDC's comments
name both acknowledges. The rest stand. The stricter antenna deck (``make
antenna-strict`` in the clone after ``make signoff``, 04:02 to 04:30) found 0
markers on both levels' GDS again. A CI rehearsal of ``6302e67``, this
record's first commit, passed its 8 parts in 13 minutes beside it.

6 What failed or went unchecked in run 23
=========================================

- The top's mutant draw caught 25 of 30, below the bar of 26, and stands in
  ``signoff/pending`` (section 4). Both levels stay SIGNOFF OPEN, and the
  release bars fail on both.
- Run 23 is not a single ``make signoff`` from an empty folder: its layouts
  were built by make at ``935da35`` in the same clone, and the sign-off ran at
  ``6d46548``, which changes tests, model, proofs and documents but no input
  of a layout stage.
- Run 22's sign-off was stopped before DRC, LVS and the last checks; run 23
  ran them.
- No run or bench shows a metastable sample. The index crossing's margin for
  one (a round trip of at most 12 cycles against 14) and the ring words'
  assumption that the bits of one write are taken at most one cycle apart
  rest on the argument of the Specification, section 5.3, and on a spread of
  the routed bits measured by hand (verification plan, section 9), which no
  check of the project judges.
- The bench meets each realignment section at one ``clk_fh`` and ``clk_ring``
  phase. The unit bench sweeps the phase, but on a model of the scheduler's
  send timing and of the receiver's copy, not on those modules.
- The new reads of ``SCHEDULER_STATUS`` catch a plain toggle to ``clk_ring``
  but not the toggle enable stuck at 1, which stays within the Interface's
  0.5 us.
- The SDC's comments on the crossings between ``clk_fh`` and ``clk_dsp`` do
  not name the index crossing's acknowledge, which now also runs from
  ``clk_fh`` to ``clk_dsp`` under the same 8.0 ns bound; the constraint is
  unchanged.
- No spare cell was used: release 1.6 is a full-layer revision of the top,
  not the fix in metal that the spares are for.
