.. ---------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ---------------------------------------------------------------

=============
Design Review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the specification carries the
fix. The last column names the testbench run (``+test=NAME``), check or flow
step that covers it.

1 Findings
==========

The findings are given in the following table.

====  ========  ==========================================  ==========================================  ==============================
ID    Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
R1    serious   Slot tables on the antenna-gated clock.     Slot tables and their index run on the      ``startstop``: stop and restart
                A stopped carrier keeps valid bits for       ungated clock and every slot is cleared at  with frames buffered ahead,
                buffered periods and replays old IQ 800      its release time whether its carrier runs   muted and released periods
                periods later, and completions arriving      or not.                                     against the model.
                while the gate is closed are lost.
R2    serious   Carrier gate switched at a boundary with    Lead-in period, block flags, zeros into     ``startstop``: exact zeros
                32 samples unread: filters freeze           HB1 while no block is pending, ``car_run``  after the drain, valid low
                non-zero, the DAC carries an offset and     falls two boundaries after the last         before the gate closes, no
                the antenna gate never closes.              release, zero into the combiner for a       stale sample at a start.
                                                            stopped carrier.
R3    serious   Carrier 1 released 256 cycles after         Both carriers released at the boundary,     ``workload``: compared with the
                carrier 0, so the carriers of one           codes interleaved I0, Q0, I1, Q1 into a     model, latency figure.
                sequence reach the DAC 2.08 us apart.       four-context decoder.
R4    serious   Window judged modulo 32: a frame 17         Full 12-bit index to ``clk_fh``, window     ``errors``: frames 17 to 31
                periods late is taken into a later          modulo 2400, sequence checked again in the  late and 33 to 47 early.
                period's slot.                              slot table.
R5    serious   NCO words applied per write: lost after a   Words fetched during the lead-in and        ``resets``, ``startstop``:
                dsp reset, applied at random cycles across  applied at ``car_run`` rise, phase from     restart after a dsp reset,
                antennas, phase lost over a stop.           the step count since alignment.             staggered starts, ring reset
                                                                                                        in a lead-in.
R6    serious   Ungated top flops clocked at the root       No flop at the root. Enable registers       Clock-tree report script (not
                arrive 1.0 ns before partition 3's flops.   beside their gates on balanced leaves.      built yet).
R7    minor     ``car_run`` captured straight into the      Port register first, then the enable        Partition sign-off, clocks
                carrier gate's enable register, outside     register; ``car_run`` issued one cycle      check (not run yet).
                the port-register window.                   early.
R8    minor     Partitions 1,130 um tall leave a 70 um      Height is the partition height plus a       ``scripts/check_floorplan``
                strip under the notch.                      40 um strip, doubled.                       in CI.
====  ========  ==========================================  ==========================================  ==============================

2 Second review
===============

A second reading of the plan found the cases in the following table. Their
status is as of the commit that carries this file.

====  ========  ==========================================  ==========================================  ==============================
ID    Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
S1    serious   Block flag set by the last write, so the    Flag set by the block's first write and     ``workload``: latency figure.
                first DAC sample of a release comes after   cleared by its last read. The chain reads
                cycle 255 against a limit of 96.            at 16 + 8n cycles, writes come every 4.
S2    serious   A realignment leaves old slots valid, so    Every realignment stops the carriers,       ``wrap``: moved strobe.
                frames of the old timeline are played       clears the slot tables and the written
                under new sequence numbers.                 records, and frames are refused until the
                                                            receiver holds the new index.
S3    serious   DAC outputs budgeted against the mean       Open. An own check of the DAC outputs       Not built yet (clock tree).
                clock arrival pass at block level while a   against the ``clk_dsp`` pin, with the DAC
                receiver clocked from the pin fails.        registers' arrival budgeted near 3.3 ns.
S4    serious   Clearing the NCO step count at every        The step count runs modulo 2^32 from        ``wrap``: expected strobe.
                strobe makes the phase jump every 10 ms     boundary 0 of an alignment and an expected
                for offsets that are not multiples of       strobe does not reset it.
                100 Hz.
S5    serious   A retune written within one period is       Any synchronised low of an enable is        ``startstop``: retune within
                missed when the enable is sampled only at   latched as a stop request that completes    one period.
                boundaries.                                 before a new lead-in.
====  ========  ==========================================  ==========================================  ==============================
