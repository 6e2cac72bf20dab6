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

1 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Slot tables on the antenna-gated clock. A stopped carrier keeps valid bits for buffered periods and replays old IQ 800 periods later, and completions arriving while the gate is closed are lost.
     - Slot tables and their index run on the ungated clock, and every slot is cleared at its release time whether its carrier runs or not.
     - ``startstop``: stop and restart with frames buffered ahead, muted and released periods against the model.
   * - R2
     - serious
     - Carrier gate switched at a boundary with 32 samples unread. The filters freeze non-zero, the DAC carries an offset and the antenna gate never closes.
     - Lead-in period, block flags, zeros into HB1 while no block is pending, ``car_run`` falls two boundaries after the last release, and the combiner adds zero for a stopped carrier.
     - ``startstop``: exact zeros after the drain, valid low before the gate closes, no stale sample at a start.
   * - R3
     - serious
     - Carrier 1 released 256 cycles after carrier 0, so the carriers of one sequence reach the DAC 2.08 us apart.
     - Both carriers are released at the boundary, with codes interleaved I0, Q0, I1, Q1 into a four-context decoder.
     - ``workload``: every DAC sample against the model, latency figure.
   * - R4
     - serious
     - Window judged modulo 32. A frame 17 periods late is taken into a later period's slot.
     - Full 12-bit index to ``clk_fh``, window modulo 2400, sequence checked again in the slot table.
     - ``frames``: frames 17 to 31 periods late and 33 to 47 early.
   * - R5
     - serious
     - NCO words applied per write. They are lost after a dsp reset, applied at random cycles across antennas, and the phase is lost over a stop.
     - Words fetched during the lead-in and applied when ``car_run`` rises, with the phase taken from the step count since alignment.
     - ``reset_dsp``: restart with the words fetched again. ``startstop``: staggered starts with equal phase. ``reset_ring``: ring reset in a lead-in.
   * - R6
     - serious
     - Ungated top flops clocked at the root arrive 1.0 ns before partition 3's flops.
     - No flop at the root. Enable registers sit beside their gates on balanced leaves.
     - ``scripts/clock_tree_report.tcl`` on run 5: no flop at the root, gate enable slack 4.31 to 4.38 ns at slow; skew over every clk_dsp flop 0.904 ns, a listed miss.
   * - R7
     - minor
     - ``car_run`` captured straight into the carrier gate's enable register, outside the port-register window.
     - Port register first, then the enable register, with ``car_run`` issued one cycle early.
     - Partition sign-off clocks check, passed in run 5 (port register skew 0.264 ns).
   * - R8
     - minor
     - Partitions 1,130 um tall leave a 70 um strip under the notch.
     - The height is the partition height plus a strip of at most 40 um, doubled.
     - ``scripts/check_floorplan.tcl`` in CI.

2 Second review
===============

A second reading of the plan found the cases in the following table. Their
status is as of the commit that carries this file.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Block flag set by the last write, so the first DAC sample of a release comes after cycle 255 against a limit of 96.
     - Flag set by the block's first write and cleared by its last read. The chain reads at 16 + 8n cycles and writes come every 4.
     - ``workload``: release latency figure (38 cycles).
   * - S2
     - serious
     - A realignment leaves old slots valid, so frames of the old timeline are played under new sequence numbers.
     - Every realignment stops the carriers, clears the slot tables and the written records, and frames are refused until the receiver holds the new index.
     - ``wrap``: moved strobe with old classes buffered.
   * - S3
     - serious
     - DAC outputs budgeted against the mean clock arrival pass at block level while a receiver clocked from the pin fails.
     - Open. An own check of the DAC outputs against the ``clk_dsp`` pin, with the DAC registers' arrival budgeted near 3.3 ns at the slow corner.
     - Not built. Run 5 clocks the DAC registers at the mean arrival (about 3.7 ns from the pin at slow) because the partition's port-register window requires it, and no pin-referred check exists yet.
   * - S4
     - serious
     - Clearing the NCO step count at every strobe makes the phase jump every 10 ms for offsets that are not multiples of 100 Hz.
     - The step count runs modulo 2^32 from boundary 0 of an alignment, and an expected strobe does not reset it.
     - ``wrap``: carrier started after an expected strobe.
   * - S5
     - serious
     - A retune written within one period is missed when the enable is sampled only at boundaries.
     - Any synchronised low of an enable is latched as a stop request that completes before a new lead-in.
     - ``startstop``: enable cleared and set within one period.
