.. ---------------------------------------------------------------
.. verification.rst
.. Caracara-DUC verification plan and bench runs
.. ---------------------------------------------------------------

=========================
Caracara-DUC Verification
=========================

1 Approach
==========

Caracara-DUC is verified at the top level against a Python reference model.
One self-checking testbench (``tb/caracara_duc_tb.sv``) drives the pins of
``caracara_duc`` from a stimulus file and compares every DAC sample, every
``dacN_valid`` cycle and every ring byte that comes back with the model's
expectation. The model and the bench were written from the Specification and
the Interface, not from the RTL. The bench has twelve runs, selected with
``+test=NAME``, and the same runs serve the sign-off command's bench, coverage,
mutant, gate simulation and power checks at both levels.

2 Reference model
=================

The model is in ``model/`` and has three parts, given in the following table.

=================  ==========================================================
File               Contents
=================  ==========================================================
``duc_tables.py``  step, index, quarter-sine and halfband tables, also used by
                   ``scripts/gen_tables.py`` for the RTL package
``duc_model.py``   bit-exact signal path of one antenna: decoder, HB1, HB2,
                   NCO and mixer, gain, combiner, HB3 and the valid samples
``duc_system.py``  period-level model of the top: pins and resets, frame
                   acceptance and written records, slot tables, alignment and
                   carrier states, ring packets, registers and counters
=================  ==========================================================

``tests/cases/gen_cases.py`` builds each run as a scenario on the system model
and writes two files into ``tests/cases/``. ``NAME.cmd`` holds the clock
phases, the pin changes, the fronthaul frames with their idle gaps, and the ring
packets with the bytes expected back and a mask. ``NAME.dac`` holds the
expected DAC output of each antenna as segments, each with its boundary cycle,
a hash of every 32 samples and the cycle of any cut. The generator takes
``--hb1-taps`` for the length of HB1.

The system model refuses a scenario whose outcome would depend on the latency
of a crossing, so that every expected result is defined. It keeps completion
events, headers and enable changes at least 40 ``clk_dsp`` cycles from a
boundary and counter reads at least 40 cycles from a change of the counter. A
read of ``SCHEDULER_STATUS`` must also lie 0.5 us or more after each change of
the scheduler's status, at a boundary or where the scheduler acts on a strobe,
two edges after the strobe edge. While the scheduler waits for boundary 0, the
model reads the register as unaligned with the index that the scheduler had
when it acted, or zero after a dsp reset. The receiver takes the unaligned
status through its crossing, so no header, and no end of a frame that is open
at the strobe, may lie between the strobe edge and 40 cycles after the
scheduler acts. The model allows no word write during a lead-in except the
marked bursts of the ``ring`` run, no frame accepted at its header that ends
after the next boundary, no write to ``RELEASE_OFFSET`` less than 1 us before a
strobe, and no strobe, frame or packet at the second to fourth edge after a
reset. A frame accepted at its header must not have its last word handled,
at the ``clk_fh`` edge after the one that takes it, between 2 ns before and
8 ns after a fall of ``rst_dsp_n``, where the Interface leaves its count
free. A strobe is taken as expected only where the current
``RELEASE_OFFSET`` places boundary 0 of the next radio frame (Specification,
section 3.1). A ring reset cuts the packets in flight after the bytes that
left node 4 before it. The order-free cases of the Interface, section 9, are
therefore not exercised near their limits.

3 Testbench
===========

The bench reads ``NAME.cmd`` and ``NAME.dac`` from ``tests/cases`` (or the
folder given by ``+cases=DIR``) and runs ``clk_dsp`` at 8.138 ns (or
``+period_ns``), ``clk_fh`` at 16.276 ns and ``clk_ring`` at 50 ns with the
phases of the run. In idle fronthaul cycles it drives ``fh_sof`` and
``fh_data`` with random values. Its checks are given in the following table.
Every check stops the run with ``BENCH FAIL`` and a reason, and a run that
passes ends with ``BENCH PASS``.

======================  =====================================================
Check                   Rule
======================  =====================================================
DAC samples             From each segment's boundary plus the learned latency,
                        every sample of ``dacN_data`` is folded into a 64-bit
                        FNV-1a hash, and every 32 samples, and the shorter
                        last chunk of a segment cut by a realignment, are
                        compared with the model's hash. A mismatch prints the
                        samples of the chunk.
dacN_valid              High in every cycle of a segment and low outside
                        segments. A segment cut by a realignment ends at the
                        35th edge after the strobe edge, where the
                        Interface, section 5, has ``dacN_valid`` fall.
Idle data               ``dacN_data`` is the zero of the held output format
                        while ``dacN_valid`` is low (section 10).
Release latency         Learned from the first rising ``dacN_valid``. Sample 0
                        must come 16 or more cycles after its boundary, and
                        sample 7 at most 96 cycles after it. All later
                        segments use the same latency.
Equal antennas          In the windows that the run names, ``dac1_data`` to
                        ``dac3_data`` equal ``dac0_data`` in every cycle.
Free outcomes           Where the Interface leaves the outcome free, the run
                        names a window of one antenna's output, counted from
                        a boundary plus the learned latency, in which nothing
                        but idle data is checked.
Ring bytes              Each packet that must return leaves ``ring_out`` in
                        six consecutive cycles starting four ``clk_ring``
                        cycles after its first byte entered, and each byte
                        matches the expected byte under its mask. A packet
                        cut by a ring reset returns the bytes that left
                        node 4 before the reset and no more. No byte leaves
                        without a packet outstanding, and ``ring_out_valid``
                        is never high during a ring reset.
Lead-in bursts          For writes sent across a lead-in, at least one is
                        refused, and a later read returns the last write that
                        was marked done.
Known outputs           Once every reset has been applied, no ``dacN_valid``,
                        ``ring_out_valid`` or DAC bus bit is unknown.
End of run              Every packet has returned, every antenna with expected
                        output has produced it, and a watchdog ends a run that
                        hangs.
======================  =====================================================

After a realignment the model feeds HB3 zeros from the fifth edge after the
strobe edge, as the Interface, section 5, gives it, so every sample up to the
fall of ``dacN_valid`` is compared. Around a dsp reset the bench skips 2 cycles
on either side of the reset, and the chunk that holds the reset is not
compared.

A run can also stop all three clocks for a pause. The pins can change during
it, and every later item of the run is delayed by its length, so the model's
timeline is kept. ``reset_dsp`` uses a pause for a reset that no clock edge
reaches.

4 Runs
======

The ten runs and what each checks are given in the following table. Every run
starts with all three resets applied together at their minimum length and
compares the DAC output of all four antennas with the model throughout.

============  ================================================================
Run           What it checks
============  ================================================================
workload      All eight carriers from period 4, with frames sent 2 to 6
              periods ahead in shuffled order with random gaps, compared sample
              by sample. ``ANTENNA_STATUS`` and every counter are read. Gives
              the throughput and latency figures and the power window. After
              the window, two periods of codes that hold every stream on a
              rail and step it off by a few counts, so that the halfband odd
              phases land 1 to 4 counts inside full scale.
frames        Frames and stray words before the first strobe, truncated frames
              (five payload words resent whole, a header alone and seven
              payload words never resent), repeats of written slots with other
              codes, sequences of 2400 and above, frames 17 to 31 periods late
              and 33 to 47 early, the window edges at 0, 15 and 16 periods
              ahead, frames for an antenna with no carrier running, and a
              realignment with a frame open across the strobe. Antenna 2
              carries full-scale noise with a gain of 0xFFFF, so every stage
              saturates. Every drop counter is read.
startstop     Carrier 0 of the four antennas started in turn with equal words,
              checked equal on all four DAC buses once all run. A retune by a
              new frequency word with the enable cleared and set within one
              period. A stop with frames buffered 7 periods ahead and a restart
              8 periods later without old samples. A restart whose first
              release is muted. A carrier stopped during its lead-in, and an
              enable cleared and set within a lead-in. A gain above 0x8000.
              Exact zeros and ``dacN_valid`` low after every drain. Six ring
              resets from 7.5 to 2.5 cycles before a boundary while a carrier
              runs. The reset clears the enable at once, so the stop acts at
              that boundary or the next (Interface, section 9). The output of
              those two periods is not compared, and the restart that follows
              each reset is.
reset_dsp     A 400 ns dsp reset in traffic with a frame open across it, after
              new words were written to a running carrier. A strobe high from
              the first edge after the reset, which must not align, frames
              while unaligned, and reads of ``SCHEDULER_STATUS``,
              ``PAIRS_MUTED``, ``ANTENNA_STATUS`` and a kept word.
              ``SCHEDULER_STATUS`` is also read at the first ring edge after
              the reset pin falls. A second reset at 200 ns with a strobe at
              the fifth edge, after which the carriers restart with the new
              words. Then a 200 ns reset in scan mode (``scan_en`` low) while
              the carriers run and every clock stands still, so that no flop
              sees an edge in reset. ``SCHEDULER_STATUS``, ``PAIRS_MUTED`` and
              ``ANTENNA_STATUS`` read zero afterwards, and a new alignment
              restarts the carriers.
reset_fh      A 300 ns fh reset with a frame open, which loses the frames
              buffered for four periods and mutes them. A frame at the first
              edge after the reset is ignored and frames resent after it are
              taken. Counters read zero afterwards, and ``FRAMES_ACCEPTED``
              already at the first ring edge after each reset pin falls. A
              second reset at 200 ns with a frame at the fifth edge, which is
              accepted.
reset_ring    A 300 ns ring reset during a carrier's lead-in. Every carrier
              stops through its drain, a packet at the first edge after the
              reset vanishes, and the ring registers read back zero while the
              counters keep their values. New words and a restart, then a
              second reset at 200 ns with a gain write at the fifth edge, which
              takes effect, and a new ``RELEASE_OFFSET`` that the running
              alignment does not use. Six reads cut by a ring reset after 0 to
              5 of their bytes have left the ring.
reset_min     Resets of exactly 200 ns, swept. An fh reset in 7.3 ns steps over
              ten completion events, each losing the next period's slots. A dsp
              reset at 19 points from 0 to 256 cycles after a boundary, with a
              completion in flight or a frame ending at the first fh edge after
              the reset, and a frame for the old window just after it. In five
              of these a frame ends on the last fh edge before the fall, and is
              handled 10.4 or 11.1 ns after it (window drop), or on the edge
              before, handled 3.7 to 9.6 ns before it (accepted), with
              ``FRAMES_ACCEPTED`` and ``DROPS_WINDOW`` read after each trial.
              An fh reset at six points across the index update of a boundary,
              with a frame at the fifth edge judged against that index. A ring
              reset at twelve points in 55 ns steps across a lead-in fetch,
              after which each carrier runs with fresh words. All three resets
              together in traffic, released at different times, then a fresh
              start.
ring          A write and a read of one register in consecutive packets, eight
              times over all five nodes, with values wider than the
              registers. Reads of unmapped addresses and of
              ``ANTENNA_STATUS``, writes to unmapped and read-only addresses,
              packets for nodes 5 to 7 and short packets of two, three and
              five bytes. Three bursts of phase writes every seven ring cycles
              across lead-ins, with reads between them in the third.
wrap          Traffic across the sequence wrap from 2399 to 0, window edges
              across the wrap, enable changes at periods 2398 and 2401, and
              ``SCHEDULER_STATUS`` at periods 1, 1201 and 2405. While idle,
              bursts of 206,800 headers take ``DROPS_WINDOW``,
              ``DROPS_TRUNCATED`` and ``DROPS_REPEAT`` past bit 15 and through
              their wrap, read on both sides. ``RELEASE_OFFSET`` changes from
              200 to 150 and a strobe where 150 places boundary 0 of the next
              radio frame changes nothing. A moved strobe in period 2416
              realigns, after which frames buffered for the old periods must
              not play. A radio frame later, with carriers running and the
              offset changed to 260, the strobe where the kept offset of 150
              expects boundary 0 realigns.
realign       Ten moved strobes, each in the second period of a run on four
              antennas, with ``RELEASE_OFFSET`` of 0, 1, 2, 5, 8, 12, 15, 16,
              17 and 18, and at every second strobe antenna 3 in its drain
              with its enable low. Then four strobes 28 to 31 cycles after the
              boundary at which the carriers enter ``run``, so that
              ``dacN_valid`` falls 0 to 3 cycles after it has risen. Every
              sample up to the fall and the fall itself are checked. Then two
              strobe edges one cycle before boundary 2 of an alignment with
              ``RELEASE_OFFSET`` of 511, so that the scheduler's status
              changes at the boundary and again one cycle later, when it
              acts. An I and a Q frame 4 and 5 periods ahead follow 60 cycles
              after the boundary and must count in ``DROPS_WINDOW`` and not in
              ``FRAMES_ACCEPTED``. Because ``clk_fh`` runs at exactly half
              the ``clk_dsp`` rate, the parity of the boundary cycle decides
              whether ``clk_fh`` has an edge between the two status changes.
              The first strobe is placed where it has none, the second where
              it has one. Both are placed where no ``clk_ring`` edge lies
              within 0.4 ns of the ``clk_dsp`` cycle between the changes, and
              ``SCHEDULER_STATUS``, read 1.7 us after the scheduler acts and
              2.6 us before the new boundary 0, must return 0x00020000
              (unaligned, index 2). A ring copy that missed both changes
              would still read 0x00010001.
============  ================================================================

The size of each run is given in the following table.

============  ==============  ======  ============  ==============  ==============
Run           RELEASE_OFFSET  Frames  Ring packets  Pin changes     Simulated time
============  ==============  ======  ============  ==============  ==============
workload      37              288     40            8               99 us
frames        300             308     33            10              124 us
startstop     120             248     85            20              320 us
reset_dsp     64              202     42            22              124 us
reset_fh      500             184     35            12              103 us
reset_ring    230, then 17    92      66            24              126 us
reset_min     0, then 77      214     136           150             463 us
ring          5               76      106           8               118 us
wrap          200, 150, 260   356     48            14              20,113 us
realign       0 to 44, 511    274     62            44              206 us
============  ==============  ======  ============  ==============  ==============

The frames of ``wrap`` do not count its 40 header bursts. An eleventh run,
``realign_early``, puts moved strobes 27, 10 and 0 cycles after the boundary
at which the carriers enter ``run`` and checks ``dacN_valid`` rising at the
32nd edge after that boundary and falling at the 35th after the strobe edge.
It then moves a strobe to one cycle before boundary 5 of an alignment with
``RELEASE_OFFSET`` of 511 while carrier 0 of antenna 0 runs, where ``clk_fh``
has no edge between the two status changes and ``clk_ring`` none within 0.4 ns
of the cycle between them. ``SCHEDULER_STATUS`` read 1.7 us after the
scheduler acts must return 0x00050000. The carrier's output is compared
up to the fall of ``dacN_valid`` at the 35th edge after the strobe edge, since
the boundary ahead of the scheduler's act steps the carrier but starts no
release. An I frame of the old timeline with sequence 19 begins 50 cycles
before the new boundary 0 and, with five idle cycles after each word, ends 46
cycles after it. It must be a window drop, and the new timeline's I and Q
frames of sequence 3, sent 120 cycles after boundary 0 for the same slot, must
be released at boundary 3 and compared sample by sample. The run has 20 pin
changes, 93 frames and 40 ring packets in 114 us.
The twelfth run, ``format_all``, is given in section 10.

5 Figures
=========

The ``workload`` run prints the figures of the following table, which the
sign-off command records with the prefix ``bench_``.

==========================  =====================================================
Figure                      Meaning
==========================  =====================================================
dac_samples_per_cycle       lowest over the four antennas of valid DAC samples
                            per ``clk_dsp`` cycle, from the first to the last
                            valid sample
release_latency_cycles      cycles from a release boundary to the first sample
                            that depends on the pair's first code (sample 0
                            latency plus 7)
workload_from_ns            start of the power window, boundary of period 5
workload_to_ns              end of the power window, boundary of period 20
==========================  =====================================================

The specification's limits are at least 1 sample per cycle and at most 96
cycles of release latency. The power check takes the activity of the
``workload`` run between the two window figures.

6 Sign-off checks
=================

The checks of the sign-off command that use the bench are given in the
following table. Both configurations (``signoff/caracara_duc.toml`` and
``signoff/duc_antenna.toml``) run the twelve runs on the whole top level.

============  ==============================================================
Check         Use of the bench
============  ==============================================================
bench         every run on the RTL must end with ``BENCH PASS``
coverage      all runs together must reach 90% of the RTL's lines and
              branches
mutants       the runs must catch 26 of 30 drawn mutants, and 14 of 20 in
              control logic
gatesim       every run on the synthesized and the final netlist, from random
              and all-ones starts
power         switching activity of the ``workload`` run in its window
============  ==============================================================

7 Results
=========

The results seen for this revision of the RTL, testbench and cases are given
in the following table. The RTL is the one with carry-save stages in the
partition, the output stage that drops stopped carriers at once after a
realignment, and one register stage in the top for every signal to a
partition. The figures come from sign-off runs with ``--only`` of the bench,
coverage and mutant checks at both levels, repeated on the release 1.1
sources with the flow build of run 9.

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
Cases                       regenerated with ``gen_cases.py`` at 11 taps, identical to
                            the committed files
Eleven runs on the RTL      all pass with Verilator 5.046
dac_samples_per_cycle       1.0000
release_latency_cycles      39 (sample 0 at 32 cycles, sample 7 at 39)
Power window                26,751 to 89,251 ns
bench, top configuration    pass, 9.0 s of simulation for the eleven runs
coverage, top               100% of 844 lines and 99.7% of 324 branches
mutants, top                27 of 30 caught, and 16 of 20 in control logic, one
                            set aside in each
mutants, partition          24 of 30 caught, and 18 of 20 in control logic
gatesim                     not run
power                       not run
==========================  ===========================================================

The release 1.2 run (run 11, ``646b258``), whose sources for these checks are
the same but for the clock-gate check, gave the same partition draw (24 of 30
and 18 of 20, the same eight survivors). Its top draw caught 26 of 30 and 16
of 20: the reader's ``rel_first`` never reset, which the repeat above set
aside, survived there, and the decoder's ``sample_valid`` stuck at 1 was set
aside again. Bench, coverage and gate simulation passed at both levels.

The uncovered branch is the saturation of a ring node's byte position, which
only a packet longer than seven bytes reaches. The scan bypass of the reset
synchroniser is now reached by the scan-mode reset of ``reset_dsp``.

The mutant counts before and after the runs of this revision are given in the
following table. The draw follows the text of each expression, so the RTL
changes between the two columns replaced a few of the drawn mutants.

=====================  ==========  ==========
Draw                   Before      After
=====================  ==========  ==========
all modules            26 of 30    27 of 30
control logic          14 of 20    17 of 20
=====================  ==========  ==========

Of the earlier survivors, the lost reset of the fh reset's synchroniser into
``clk_ring`` is caught by the counter read at the first ring edge after the fh
reset pin falls, and the flipped saturation constant of HB1 by the rail
periods of ``workload``. The compare of the output stage's valid delay, drawn
after the realignment change, is caught by the strobes of ``realign`` that
drop a carrier one cycle after ``dacN_valid`` has risen. Each of the three was
also checked by a copy of the RTL with the mutant written in. Three earlier
survivors were not drawn again, and survive such a copy. The decoder's
``sample_valid`` stuck high changes nothing, because every use of it in the
partition is qualified by ``rel_stream`` or ``rel_first``, which the reader
holds low with ``rel_valid``. The fetch's ``word_load`` without reset is
rewritten at the first partition edge, before any edge of the carrier clock
that uses it. The acknowledge compare of the index crossing to ``clk_ring``
stuck at 1 is out of reach for the reason given below for its launch.

The survivors of the last run and the reason that no run reaches them are
given in the following table.

=================================  ==========================================================
Mutant                             Why no run sees it
=================================  ==========================================================
``duc_period_counter``: cycle      The count is reloaded at the first change of
never reset                        ``car_run`` or ``car_lead`` after the gate opens, and until
                                   then it only reaches logic that takes ``car_run``, which
                                   is low.
``duc_event_crossing``: launch     The toggle then flips in every cycle while the held
stuck at 1 for toggle (index       status still loads only at a launch, so the ring copy
crossing to ``clk_ring``)          takes each status sooner, within about 350 ns at the
                                   bench's clocks, inside the 0.5 us that the Interface,
                                   section 6.3, gives for ``SCHEDULER_STATUS``.
``duc_clock_gate``: test enable    The carrier gate differs only while the carrier is off. Its
inverted at a carrier gate         chain is then flushed by the drain or is flushed by the
                                   next lead-in, and the combiner takes zero for it. A
                                   ``scan_en`` pulse in function mode cannot show it either,
                                   and it would shift the scan flops of the final netlist.
``duc_nco``: ``high_add`` never    A stale pulse can only act at the first carrier clock edge
reset                              after a dsp reset, and the lead-in that follows clears
                                   and recomputes the phase.
``duc_word_fetch``: phase add      The step count stands at 33 outside the computation only
without the state compare          after a lead-in cut at that cycle by a realignment, and
                                   the next lead-in clears the phase before it is used.
``duc_scheduler``: a bit of the    The antenna gate closes about 64 cycles after the
drain count stuck at 0             boundary instead of 129. ``dacN_valid`` is low,
                                   ``dacN_data`` is zero and HB3 has drained by cycle 50,
                                   so only power differs.
=================================  ==========================================================

The partition's own configuration (``signoff/duc_antenna.toml``) draws its
mutants from the partition's modules alone, with the same bench. Its first
run caught 25 of 30, short of the 26 needed. One survivor, bit 18 of the
registered ``nco_base`` stuck at 0, was reachable: no carrier had started at a
boundary whose step count has that bit set. ``wrap`` now runs carrier 0 of
antenna 0 from period 1302 to 1307, and the next run caught 26 of 30.

The antenna and carrier gates were then made to open in reset, so that the
gate simulation from a random start clears every flop (commit ``89eac17``).
The partition draw of run 5, which the current revision draws again, caught
24 of 30 in all modules and 18 of 20 in control logic. Each survivor was then
followed through the partition as the top drives it, and each is equivalent
there, for the reasons given in the following table.

=================================  ==========================================================
Mutant                             Why no run can see it
=================================  ==========================================================
``duc_decoder``: ``sample_valid``  Every use of it is qualified by ``sample_stream`` or
never reset                        ``sample_first``, or loads ``in_phase`` from ``sample``,
                                   and all three are reset to zero with it. A stale value
                                   at the first edge after a reset writes nothing and loads
                                   the reset value of ``in_phase``, and that edge reloads it
                                   from the reset ``update_valid``. This holds even for a
                                   reset that no clock edge reaches.
``duc_word_fetch``: ``phase_add``  A stale pulse adds ``phase_offset`` to a phase of zero,
never reset (fetch 0)              and both are reset with it, so the NCO phase stays zero.
                                   The copy of the pulse in the high half adds zero at the
                                   next carrier edge in the same way, since the words are
                                   copied only later in a lead-in, which also clears the
                                   phase before any run.
``duc_decoder``: ``delta0``        A stale value enters only the predictor of the context at
never reset                        the head of the loop. A reset stops the release, and every
                                   release starts each of the four contexts afresh with its
                                   first code (Specification, section 4.1), while a predictor
                                   reaches the buffer only with a valid code. With the gates
                                   open in reset the register is in any case reloaded with
                                   zero before the reset ends.
``duc_block_writer``: ``index``    The first code of every release, the first code of I0,
never reset (control)              loads the index before the first write of the release.
``duc_clock_gate``: test enable    With ``scan_en`` low the gate of carrier 1 stays open, and
inverted at the gate of carrier 1  with ``scan_en`` high it follows its enable, so the chain
                                   only gains or loses edges while the carrier is ``off``.
                                   Its output counts only while ``car_run`` is high, and
                                   every run follows a whole lead-in, which clears the block
                                   flags, the read state and the phase and flushes both
                                   halfbands. Only the NCO words and the gain outlast a
                                   lead-in. The mutant changes them alone when a realignment
                                   cuts a lead-in at the edge at which the fetch starts its
                                   computation, because the copy of the words then reaches
                                   the chain one edge after the gate has closed. A later
                                   lead-in keeps those words only if its acknowledge misses
                                   cycle 440, which cannot happen while ``clk_ring`` runs at
                                   its specified rate, since the hold starts within 160 ns
                                   of the boundary and the acknowledge waits at most for one
                                   write in flight (Interface, sections 6.4 and 9).
``duc_sram_carrier``: read clock   Address and enable are registered at rising edges, so the
inverted at buffer 1               read moves from the next rising edge to the falling edge
                                   before it, with the same address. The only write between
                                   the two is one at that rising edge, and no word is written
                                   in the cycle in which it is read, since every word is
                                   written several cycles before its read (Specification,
                                   section 4.2). A read left pending when a realignment
                                   closes the gate is taken at the first edge of the next
                                   lead-in instead, and what it returns enters HB1 during
                                   that lead-in, which flushes it before the run.
``duc_carrier_chain``: word load   The buffer's read data changes only at a read. A read is
at every phase (carrier 1)         issued at phase 7 and taken at the next edge, and
                                   ``word`` is loaded at the edge after that, in phase 1.
                                   Loading it at the other phases takes the same word again.
                                   The only reads at another phase are the pending reads
                                   described above, at the first edge of a lead-in, and what
                                   they load reaches HB1 during that lead-in only.
``duc_nco``: early sine select     The early sine register is then also loaded at the edges
stuck at 0 (carrier 1, control)    that read it. Each of those edges, with ``lookup_sine``
                                   high, follows an edge with it low, which reloads the
                                   register as the RTL does, because the chain's cycle count
                                   alternates between odd and even. The count repeats an odd
                                   value only at the first edge of a lead-in after a
                                   realignment, and that sine reaches the mixer during the
                                   lead-in only.
=================================  ==========================================================

The four lost-reset survivors also pass the scan-mode reset of ``reset_dsp``,
which no clock edge reaches, as the table predicts. Since all six survivors
of the draw over all modules are equivalent in the top at its specified
clocks, no run can raise that draw above 24 of 30 (80%), and the miss stays
in ``signoff/pending``. The read-clock and word-load arguments rest on the
read order of the Specification, section 4.2, and the test enable on the
fetch deadline, which no run reaches (section 9).

Sign-off's own equivalence proofs of these survivors were read from the logs
of run 13, the release run of release 1.3 on a clean clone. Its partition
draws caught 24 of 30 and 18 of 20 on the release 1.2 sources and on the
patched RTL of release 1.3 alike, with the eight survivors of the table above.
Every proof log closes with the prover's result, after at most 0.01 s of the
prover, and none reached its time-out. Four stopped undecided at the prover's
limit of 8 frames, with no difference found in the first 7. The other four
were shown not equivalent with the partition's inputs free. Two lost resets
differ in frame 4. The test enable and the read clock drive pins of the clock
gate cell and the memory macro, which the draw cuts out as empty boxes, so
their proofs have no flops left and the difference is combinational. These
outcomes do not contradict the table above, whose arguments rest on the way
the top drives the partition, while the proof sees the partition alone. The
outcome of each proof is given in the following table, with the mutant's
number in the draw of each release.

==================================  ========  ==============  ===============================
Mutant                              1.2, 1.3  Proof outcome   Frame or reason
==================================  ========  ==============  ===============================
``duc_decoder``: ``sample_valid``   1, 1      undecided       frame limit (8) reached
never reset
``duc_word_fetch``: ``phase_add``   20, 21    undecided       frame limit (8) reached
never reset (fetch 0)
``duc_carrier_chain``: word load    29, 30    undecided       frame limit (8) reached
at every phase (carrier 1)
``duc_nco``: early sine select      104, 104  undecided       frame limit (8) reached
stuck at 0 (carrier 1, control)
``duc_decoder``: ``delta0`` never   25, 26    not equivalent  difference in frame 4
reset
``duc_block_writer``: ``index``     92, 92    not equivalent  difference in frame 4
never reset (control)
``duc_clock_gate``: test enable     14, 15    not equivalent  combinational, at pin ``SCE``
inverted at the gate of carrier 1                             of the cut-out gate cell
``duc_sram_carrier``: read clock    15, 16    not equivalent  combinational, at pin ``B_CLK``
inverted at buffer 1                                          of the cut-out memory macro
==================================  ========  ==============  ===============================

The ``--release`` runs of run 13 drew the same eight survivors, the writer's
``index`` as number 91, and their proofs ended in the same way. Since no proof
stopped at its time-out, a longer one (``patience``) would not change these
outcomes. The draw's other analysis of each survivor, which follows how far
its change spreads and can set aside one that changes only idle RAM pins or
unused reads, reached a verdict for seven survivors. For the decoder's
``sample_valid`` its log stops inside the search without a verdict, after
about 12 s of the prover under a CPU limit of 14 s, in all four partition
draws of run 13, so a longer time-out might let that analysis finish. Even if
it then set the mutant aside, the replacement drawn for it could raise the
draw to 25 of 30 at most, below the 26 required.

The row ``duc_antenna:mutants:all`` therefore stays in ``signoff/pending``
with its figure of 80% (24 of 30). The draw, its seed and the design are not
changed for a mutant, and no further attempt is made to raise the draw.

The register stage in the top for the signals to each partition changed the
top's draw. Its lost reset of antenna 0's staged ``car_run`` is seen only when
no clock edge reaches a reset, since the stage is clocked in every other
reset. The scan-mode reset of ``reset_dsp`` stops the clocks for that reason.
The stale value then runs antenna 0 for one cycle, its gate closes behind it,
and ``ANTENNA_STATUS`` reads the carriers as running. With it the top's draw
caught 26 of 30. The survivors are the period counter, the launch of the index
crossing and the carrier gate's test enable of the table above, and the
reader's ``rel_first`` never reset. A stale ``rel_first`` only marks a first
code while ``rel_valid`` is low, which writes nothing and starts the decoder's
contexts at zero.

The ring resets of ``startstop`` check that a stop first seen in the cycle
before a boundary leaves no request behind it. They were seen to fail on a
scheduler that keeps that request into ``off``, at the trial 3.5 cycles before
the boundary, where the restart that follows never runs.

Both draws were repeated on the release 1.1 sources and the flow build of run
9 (``signoff run`` with ``--only lock,design,bench,coverage,mutants`` at each
level). The partition's draw again caught 24 of 30 in all modules and 18 of 20
in control logic, with the eight survivors of the table above. The top's draw
caught 27 of 30 and 16 of 20. It sets aside the reader's ``rel_first`` never
reset, which survived the release's draw, and a decoder's ``sample_valid``
stuck at 1 in control logic, both by its rule for RAM pins and unused reads.
Its survivors are the six of the top's table above, drawn in single
instances, and the acknowledge compare of the index crossing to ``clk_ring``
stuck at 1. The scheduler survivor sits on antenna 3's gate and bit 2 of the
count, and the gate's last edge then comes 65 cycles after the boundary
instead of 129.

Each survivor's run was repeated from its ``.cmd`` file with the draw's own
build for all eleven runs, and all 165 runs passed. Each survivor of both
draws was then written into a copy of the RTL in the build folder, in the
drawn instance only. A lost reset is made as the draw makes it: the flop's
reset is never asserted, so it keeps loading its input while the reset pin is
low. The eleven runs were built with Verilator 5.046 from a zero start for
each copy and for the unchanged RTL, with a wrapper around the testbench that
folds every output port (the four DAC buses and valids, ``ring_out_data``,
``ring_out_valid`` and ``scan_out``) into a hash after every ``clk_dsp`` and
``clk_ring`` edge and prints it every 256 ``clk_dsp`` and 64 ``clk_ring``
cycles and at the end. The lost resets were run twice more, from Verilator's
random initial values (seed 1) and from all ones, the start that the draw
uses, and compared from the cycle in which every reset has been applied, with
a copy of the testbench that does not stop at its first failure, since the
bench rejects the random DAC outputs before the first reset has acted. A copy
with a caught mutant (the fetch's word load stuck at 1) differed in the four
runs that catch it. The outcome for each survivor is given in the following
table.

====================================  ===========  ==============  ==================
Mutant                                Draw         Ports changed   Gate check
====================================  ===========  ==============  ==================
``duc_decoder``: ``sample_valid``     partition    none            pass
never reset
``duc_decoder``: ``delta0`` never     partition    none            pass
reset
``duc_word_fetch``: ``phase_add``     partition    none            pass
never reset (fetch 0)
``duc_clock_gate``: test enable       partition    none            fails, carrier 1
inverted at carrier 1                                              of every antenna
``duc_sram_carrier``: read clock      partition    none            pass
inverted at buffer 1
``duc_carrier_chain``: word load at   partition    none            pass
every phase (carrier 1)
``duc_block_writer``: ``index``       partition,   none            pass
never reset                           control
``duc_nco``: early sine select stuck  partition,   none            pass
at 0 (carrier 1)                      control
``duc_period_counter``: ``cycle``     top          none            pass
never reset (antenna 2)
``duc_event_crossing``: launch stuck  top          none            pass
at 1 for the toggle
``duc_clock_gate``: test enable       top          none            fails, antenna 1
inverted at antenna 1, carrier 0                                   carrier 0
``duc_nco``: ``high_add`` never       top,         none            pass
reset (antenna 3, carrier 0)          control
``duc_word_fetch``: phase add         top,         none            pass
without the state compare (antenna    control
2, fetch 1)
``duc_scheduler``: drain count bit 2  top,         none            fails, antenna 3
stuck at 0 (antenna 3)                control
``duc_event_crossing``: acknowledge   top,         none            pass
compare stuck at 1                    control
====================================  ===========  ==============  ==================

No survivor changes a port in any cycle of any run, so each argument in the
tables above stands and no test was added. The acknowledge compare joins the
launch of the same crossing. Without it the crossing sends at once, as a plain
toggle. The scheduler changes its status in two consecutive cycles when a
realignment acts in the cycle after a boundary (Specification, section 5.3),
and a plain toggle to ``clk_ring`` can then lose both changes and keep the old
aligned status until boundary 0 of the new alignment. No run of the release
1.1 to 1.5 cases made such a realignment. The reads of ``SCHEDULER_STATUS``
after the realignments one cycle after a boundary in ``realign`` and
``realign_early`` fail on a copy with a plain toggle to ``clk_ring``
(section 11). The three gate
survivors are power faults, which the sign-off bench cannot see by its rule
of the ports. The clock gate check of section 8 fails on each of them, and
their rows in the tables above now rest on that check.

8 Clock gate check
==================

The bench sees only the ports, so a clock gate that stays open while its
carrier or antenna is stopped passes it. ``make check-gates`` holds the twelve
gates to the Specification, section 3.4. It runs the eleven bench runs with a
monitor (``scripts/gate_check_tb.sv``) that instantiates the unchanged
testbench and reads the four antenna-gated clocks, the eight carrier-gated
clocks, and ``car_run`` and ``car_lead`` at each partition's ports. For every
``clk_dsp`` edge it decides from those ports and from ``rst_dsp_n``,
``scan_mode`` and ``scan_en`` whether each gate must pass the edge or stop
it. It counts the edges that a gated clock passes where it must be closed and
the edges that it misses where it must be open. A run counts only when the
bench also ends it with ``BENCH PASS``, and a missing log, tally or netlist
fails the check.

The check runs five sets, one build each, given in the following table. The
final netlists are those that the project's checks write from each level's
final database.

=================  ==============================  ==============================
Set                Partition (all four copies)     Top
=================  ==============================  ==============================
``rtl``            RTL                             RTL
``antenna_synth``  ``1_synth.v``                   RTL
``antenna_final``  final netlist                   RTL
``top_synth``      RTL                             ``1_synth.v``
``top_final``      RTL                             final netlist
=================  ==============================  ==============================

``scripts/gate_check.py`` finds the gate cells (``sg13g2_slgcp_1``) of each
netlist and writes the paths of their ``GCLK`` nets into the set's folder,
where the monitor includes them. The flattened instance names keep the RTL's
path (``u_gate1.u_gate``, ``feed[2].u_clock_gate.u_gate``), which gives each
cell its carrier or antenna, and the script fails unless it finds exactly two
gates in the partition and four in the top. In the RTL the monitor reads the
partition's ``clk_dsp`` port and the carrier gates' outputs. Verilator 5.046
builds each set as the scan shift check does, with the cells from their
Liberty functions, the clock gate from ``scripts/clock_gate_cell.v``, and the
SRAMs from the kit's functional models.

Every run starts from zero state, so its first reset finds the reset
synchroniser's output low already, and the enable registers are set only by
the first edge in reset. The monitor therefore judges from the second edge of
the first reset on. A reset pin that falls together with a clock edge acts
from the next edge, as the Specification gives it, and a reset pulse that no
edge sees (the scan-mode reset of ``reset_dsp``) still opens every gate for
the next edge. No run raises ``scan_en``, so the check sees no gate in shift.
A realignment between a start decision and its boundary (Specification,
section 3.4) is not in the runs either, and the monitor would count the up to
three edges that it allows as faults.

``make check-gates-case`` builds the RTL set from a copy of the RTL in the
build folder, in which ``tests/cases/gate_carrier1_open.sed`` ties the enable
of carrier 1's gate high. It succeeds only when the check fails for the
carrier 1 gate of every antenna, with edges in closed windows and none
missing, and for no other gate.

The check was run on the release 1.1 build (the flow build of run 9, with the
final netlists written again from its databases). It passed in 7 min 15 s at
four threads, views included, and again in 7 min 17 s at the default three,
of which the two partition netlist builds take about 2.5 min each. Every run of every set ended with ``BENCH PASS``. The figures
of each set are summed over the twelve gates and the eleven runs in the
following table, and they are the same for all five sets.

================================  ==============
Figure                            Each set
================================  ==============
edges passed                      1,260,499
edges that had to pass            1,260,499
edges missed                      0
edges that had to be stopped      30,897,945
closed windows                    698
edges passed in closed windows    0
edges held open by a reset        11,028
edges in shift                    0
================================  ==============

In the release 1.2 run (run 11, ``646b258``) the check passed again on that
run's own netlists, in 7 minutes, with the same figures, and its case failed
as intended.

The failing case passed in 27 s: each carrier 1 gate passed between 24,986
(antenna 3) and 122,996 (antenna 0) edges in its closed windows, no gate
missed an edge, and the other eight gates passed. The check was also run on
the RTL copies of the three gate survivors of the mutant draws (section 7).
The inverted test enable at carrier 1 gave the same result as the case, the
inverted test enable at antenna 1's carrier 0 passed 101,338 edges in closed
windows, and the drain count bit stuck at 0 missed 1,728 edges of antenna 3,
64 at each of 27 closings.

9 Not covered yet
=================

The following cases are not covered by any run:

* Scan mode is entered only for the reset of ``reset_dsp``, with ``scan_en``
  low. Shift, the gate test enable and the chains are not simulated, and
  ``scan_out`` is not checked.
* The clock gate check sees no gate in shift and no realignment between a
  start decision and its boundary (section 8).
* HB1 is tested at 11 taps only.
* ``FRAMES_ACCEPTED`` and ``PAIRS_MUTED`` never reach bit 15, since both count
  at most a few events a period. The three drop counters pass it and wrap in
  ``wrap``.
* The two bits of ``OUTPUT_FORMAT`` never resolve in different cycles in
  simulation, so review item E1 rests on the proof of section 10 alone. No
  run writes the register twice within 37 cycles, which the ring cannot.
* The order-free windows of the Interface, section 9, are approached only by
  the ring resets of ``startstop``, which clear the enable in the last cycles
  before a boundary. No completion meets its own slot's release, no header
  meets the fall of the aligned flag, and no enable write or counter read
  comes close to a boundary or a counter step.
* No lead-in reaches the fetch deadline, since every acknowledge arrives in
  time. A lead-in that ends in ``off`` still copies the words, so a later
  lead-in that missed the deadline would run with those words rather than
  with the words of the previous start that the Specification, section 5.4,
  names.
* The bursts of the ``ring`` run write phase words that differ below bit 22
  with a frequency word of zero, so the DAC output does not show which write
  the fetch took. Only the done bits and the read-back value are checked.
* No strobe follows a ring reset while the scheduler is aligned. A changed
  ``RELEASE_OFFSET`` before a strobe is covered by ``wrap`` in both directions.
* The bench runs ``clk_fh`` at exactly half the ``clk_dsp`` rate and
  ``clk_ring`` at 50 ns, each at one phase a run, so each realignment section
  of section 4 meets one phase. The unit bench of section 11 sweeps the
  ``clk_fh`` phase, in zero-delay simulation and with random metastable
  samples (section 11). No simulation of the whole top shows a metastable
  sample, and the ring word and ``clk_ring`` crossings have none in
  simulation; the ring words rest on their proof and on
  ``check-word-spread``.
* The frames that complete as ``rst_dsp_n`` falls are checked in zero-delay
  simulation, which sees only on which side of the handling edge the fall
  comes. The Interface's 8 ns and 2 ns rest on ``make check-reset-window``,
  which times the fall through the clear of its synchroniser into
  ``clk_fh`` to each of the receiver's 270 data pins on the routed top, one
  corner a session, with each flop's setup or hold time and clock arrival.
  In run 24, and on run 23's equal layouts, the fall must lead an edge by
  5.568 ns (slow) and 2.306 ns (fast) to act at it, and one 0.723 ns and
  0.326 ns before the edge still leaves it alone. Its case adds 3 ns to the wire into that
  clear (``tests/cases/reset_window_detour.sdc``) and must fail the 8 ns at
  slow (8.707 ns). No run has a header handled near a dsp reset, whose
  outcome the Interface does not give.

10 Output format checks
=======================

The output format of the Specification, section 4.7, is checked on the RTL by
a twelfth bench run, ``format_all``, which both sign-off configurations run
with the other eleven, and by a proof of the held pair. Release 1.3 added the
format by a functional ECO on release 1.2's layout. From release 1.4 the RTL,
model, testbench and cases hold the change as that ECO wrote them, so the run,
its cases and the proof are those of release 1.3. The run is given in the
following table.

============  ================================================================
Run           What it checks
============  ================================================================
format_all    Every format on every antenna in four rounds, so that two
              antennas swap I and Q in each. Writes while the gate is closed,
              in a lead-in, while a carrier runs, while it drains and after
              the output has ended with the gate open. ``rst_fh_n``,
              ``rst_ring_n`` and ``rst_dsp_n`` each with a format held, an
              antenna that holds offset binary and never starts again, and
              readback of 0 to 3, of the bits above bit 1 and of 0x07. Writes
              that flip both bits landing from 8 cycles before to 3 cycles
              after the end of a lead-in (review item E1), and writes 6 to 20
              cycles after a carrier starts alone, for each antenna and
              carrier.
============  ================================================================

Every run checks ``dacN_data`` in every cycle: the sample in the held format
while ``dacN_valid`` is high, and the zero of the held pair while it is low.
Where the specification fixes the load edge (a change that arrives while the
gate is closed, or a format held across a dsp reset) the step of the idle
value must come at that edge. A write while the gate is open may step it once
inside its window, and where either pair may be taken at the end of a lead-in
the bench reads the idle value at the window's end and checks the run's
samples in that pair. The workload case is release 1.2's, and the release
latency of 39 cycles is a goal of both configurations.

RTL simulation resolves both synchronisers of a write on the same edge, so no
run can split a pair, and review item E1 rests on ``make check-format-proof``.
It runs a k-induction proof at depth 8 of ``rtl/duc_format_hold.sv`` in the
harness of ``formal/``, with each first synchroniser stage free to take the
old or the new value in the cycle of a write, writes at least 37 cycles apart
and ``car_run``, ``dac_valid`` and the reset free. It proves that the held
pair is only ever a pair that the register held, and changes only after an
idle cycle. Its covers reach a write whose bits arrive in different cycles
just before a run, with the old pair held through the run and with the new
one loaded before it. ``make check-format-proof-case`` runs the proof on a
copy whose load drops the settled term, and passes only if that copy fails on
a half pair (assertion ``held_whole``). CI runs both (``make ci-proof``), and
``make signoff`` runs them in its checks lane.

The ten format registers (the register, both synchroniser stages, the settled
pair and the held pair, two bits each) are synthesised, scanned and placed
with the rest of the partition. Sign-off equivalence and gate simulation
therefore see them in the partition's own netlist, the scan shift simulation
of ``make own-checks`` shifts through them, and the two format bits are
listed as a crossing with their reason in the partition's shared sign-off
settings.

Release 1.4 has no results of these checks yet. Those of release 1.3, on its
patched copy of the same RTL, are given in the following table.

==============================  =============================================  ======
Check                           Release 1.3 result                             Run
==============================  =============================================  ======
Twelve runs                     pass at both levels, on the RTL and the gate   13
                                netlists
``check-format-proof``          passes                                         13
``check-format-proof-case``     fails on a half pair in the base case          13
Mutants, partition              23 of 30, then 24 of 30 and 18 of 20           12, 13
Mutants, top                    25 of 30, then 26 of 30 and 17 of 20           12, 13
Scan                            3,141 of the partition's 3,151 registers on    13
                                chains, the ten format registers on none
==============================  =============================================  ======

Copies of the RTL with the swap ignored, without the idle zero, with a load
that ignores ``car_run`` or ``dac_valid``, without either reset, without
readback and with the two bits crossed each failed ``format_all`` in release
1.3. A copy whose load drops the settled term passed it, which is why E1
rests on the proof.

The partition's first draw caught 23 of 30 in run 12. The new survivor, the
first synchroniser stage of format bit 0 never reset, loads the held pair one
edge early in the lead-in after a dsp reset, which the bench then allowed
inside its window. The exact load edge was then written into the
Specification, section 4.7, and the bench, and the draw caught 24 of 30. Its
six survivors are those of section 7, and the partition's draw stays in
``signoff/pending`` for them.

The top's first draw caught 25 of 30 in run 12. Its new survivor ignored
``car_run`` bit 0 in antenna 0's load condition, so the held pair could load
while carrier 0 runs alone, in the cycles before ``dac_valid`` rises, which no
run reached. ``format_all`` then gained the writes after a carrier starts
alone, and the run keeps its old pair. The mutant, and its twins on antenna 3
that the old cases also missed, fail it, and in run 13 the top's draw caught
26 of 30 and 17 of 20. Its survivors are four of the release's top draw
(section 7).

11 Index and ring word crossings
================================

The period index crossing to ``clk_fh`` and the ring word crossings of the
Specification, section 5.3, are checked by the realignment sections of
``realign`` and ``realign_early`` (section 4), by a unit bench and by two
proofs. The bench sections were seen to fail on the RTL before the
acknowledged index crossing (``FRAMES_ACCEPTED`` read 16 for 14 in
``realign``, and ``dac0_data`` carried zeros in samples 1056 to 1087 in
``realign_early``), and their reads of ``SCHEDULER_STATUS`` fail on a copy
with a plain toggle to ``clk_ring``. The make targets are given in the
following table. CI runs all eight (``make ci-proof``), and ``make signoff``
runs them in its checks lane.

====================================  ==========================================================
Target                                What it checks
====================================  ==========================================================
``check-index-crossing``              ``tests/unit/duc_index_crossing_tb.sv``: the acknowledged
                                      ``duc_event_crossing`` between a source with the
                                      scheduler's send timing and a copy register loaded like
                                      the receiver's, at 128 ``clk_fh`` phases in 127 ps steps,
                                      realignments from 4 cycles before to 4 after the boundary
                                      into index 2399 and ``RELEASE_OFFSET`` of 0, 1, 2, 3, 5,
                                      8, 16 and 511. Every status must be taken in order, the
                                      copy must never pass from an aligned index to another but
                                      the next, and it must equal the source 20 cycles after the
                                      source is still
``check-index-crossing-case``         the same bench with ``ACKNOWLEDGE`` 0, which must fail on
                                      the order
``check-index-crossing-meta``         the same bench built with ``tests/unit/duc_sync_bit_meta.sv``
                                      in place of ``rtl/duc_sync_bit.sv``: a first stage whose
                                      input differs from it at an edge takes its old value once
                                      more at random, as a metastable sample can, in both
                                      synchronisers of the crossing. Both must have taken
                                      changes late, and the lags and round trip must keep the
                                      Specification's bounds (7 to 21 cycles, at most 11 after
                                      a still status, round trip at most 12), which the bench
                                      also holds the zero-delay runs to. The copy must equal
                                      the source 22 cycles after the source is still
``check-index-crossing-meta-case``    the plain toggle with metastable samples, which must fail
                                      on the order, and synchronisers of three stages, which
                                      must fail the bounds
``check-word-proof``                  k-induction at depth 8 of ``rtl/duc_word_sync.sv`` at 9
                                      and 8 bits, with each first stage free to take the old
                                      value in the cycle of a write and writes at least 37
                                      cycles apart: the word is only ever one that the register
                                      held, each change goes to the written word and comes once
                                      a write, and the word is the written one 4 cycles after
                                      the write, with covers of bits taken apart
``check-word-proof-case``             the proof of a copy that passes the synchronised word
                                      straight on, which must fail (``word_whole``)
``check-word-reset-proof``            k-induction that a copy whose ``word_last`` keeps its
                                      value through a reset gives the same word as the RTL
``check-word-reset-proof-case``       the same with ``word_taken`` kept too, which must fail
====================================  ==========================================================

The unit bench ran 9,216 sweeps with 40,960 status changes. The copy took a
change that followed a still status 7.02 to 9.00 ``clk_dsp`` cycles after the
source, and one that came while the crossing waited 9.00 to 16.00 cycles
after it. The round trip from a launch to the next possible launch was 7 to 9
cycles, against the 14 cycles from a realignment to boundary 0 of the new
alignment. The figures are quantised to the 127 ps phase step. The plain
toggle failed on the order, for instance by passing from aligned 2398 to
aligned 0 with a realignment one cycle after the boundary and an offset of 0.

With metastable samples the same 9,216 sweeps took every one of the 40,960
changes in order. The toggle's synchroniser took 20,353 changes a cycle late
and the acknowledge's 20,507. A change after a still status reached the copy
7.02 to 11.00 cycles after the source, one that came while the crossing
waited 8.02 to 21.00 cycles after it, and the round trip was 7 to 12 cycles,
each at the Specification's bound and within it. The plain toggle failed on
the order again, and the crossing with three-stage synchronisers missed the
bounds (lags of 9.02 to 13.00 and 10.02 to 26.00 cycles) and the settle check.
The model draws each late sample with Verilator's ``$urandom`` at its default
seed, so a run repeats exactly; it does not model a sample that resolves to
the new value before the change reaches the pin, which the phase sweep stands
for.

The proofs of ``duc_word_sync`` take the bits of one write at most one
``clk_dsp`` edge apart. ``make check-word-spread`` reads that spread from the
routed top with its partition netlists and the extracted parasitics of both
levels, in function mode, in one ``sta`` session for each corner
(``scripts/word_spread.tcl``). For each bit it takes, relative to its own
first stage's rising clock edge, the latest data arrival plus the setup time
less the earliest clock arrival ("late"), and the earliest data arrival less
the hold time less the latest clock arrival ("early"), both with the
propagated clocks and over rising and falling data. An edge after "late"
surely takes the new value and one before "early" surely takes the old, so
the bits of a word are taken at most one edge apart while the largest "late"
lies no more than one period after the smallest "early". The check fails
when that span exceeds 8.138 ns, when a word has other than 8 or 9 first
stages, or when a bit's data comes from other than one ``clk_ring`` register
or has no arrival, setup or hold time. It takes the minimum and maximum data
arrivals of different bits through the shared ``clk_ring`` tree without
removing the common path, so the span is an upper bound. Its case,
``make check-word-spread-case``, adds 8 ns to the wire into bit 4 of
``RELEASE_OFFSET``'s first stage (``tests/cases/word_spread_detour.sdc``) and
must fail for that word alone. Both run in ``make signoff``'s checks lane,
not in CI, which builds no routed top. In run 24's checks lane, and on run
23's equal layouts, the spans are given in the following table; the case
failed with a span of 9.525 ns for ``RELEASE_OFFSET``.

=====================  =============  =============  =========
Word                   Slow (ns)      Fast (ns)      Period
=====================  =============  =============  =========
``CARRIER_ENABLE``     1.571          0.624          8.138
``RELEASE_OFFSET``     1.367          0.558          8.138
=====================  =============  =============  =========


In run 23 the top's draw caught 25 of 30 in all modules, one short of the
bar, and 18 of 20 in control logic. Its survivors are four of release 1.5's
(section 7: the reader's ``rel_first`` and antenna 2's period counter never
reset, the toggle enable of the index crossing to ``clk_ring`` stuck at 1, and
antenna 1's carrier 0 gate test enable inverted) and ``u_offset_sync``'s
``word_last`` never reset, which the new module brought into the draw. That
register is rewritten in every clocked cycle, and after a reset with the clock
stopped it differs only while the synchronised word and the word passed on
are both zero, so it changes no output. ``make check-word-reset-proof``
proves this by k-induction against a copy whose ``word_last`` keeps its value
through a reset, and its case, which keeps ``word_taken`` too, fails in the
base case. Sign-off's own proof of the mutant ended undecided at its time
limit, so the draw stands in ``signoff/pending``. The partition's draw is
unchanged, 24 of 30 and 18 of 20. A mutant-only sign-off run of the top on
the sources of release 1.6, from a scratch copy of its configuration with
``patience`` raised from 4 to 32, drew the same 30 mutants, gave each proof
the same 20 s of CPU time, and caught the same 25, with the same five
survivors, so a longer ``patience`` does not decide that proof.
