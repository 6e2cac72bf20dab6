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
     - ``workload``: release latency figure (39 cycles since the reader input stage, 38 before).
   * - S2
     - serious
     - A realignment leaves old slots valid, so frames of the old timeline are played under new sequence numbers.
     - Every realignment stops the carriers, clears the slot tables and the written records, and frames are refused until the receiver holds the new index.
     - ``wrap``: moved strobe with old classes buffered.
   * - S3
     - serious
     - DAC outputs budgeted against the mean clock arrival pass at block level while a receiver clocked from the pin fails.
     - Settled in the plan by convention. Port budgets count from the mean ``clk_dsp`` arrival at each level's registers, near which its port registers must lie, as the sign-off command does for a block. The integration notes publish that arrival at slow and fast, and the transmit block's capture clock must be balanced to it.
     - ``make integration-figures``: the mean arrival and the time after the ``clk_dsp`` pin edge by which DAC data is valid, at slow and fast, in the Caracara-DUC Integration Notes, section 2. Run 7 gives 3.906 and 1.686 ns for the arrival and 5.689 and 2.410 ns for the DAC data.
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

3 Review of the revised plan
============================

The plan was revised after run 5 (clock taps, port-buffer band, registered
reader paths, scan order, port timing convention and cell counts) and reviewed
again against the requirements and the plan alone. The cases found are given
in the following table. Run 5 predates these fixes, so each is covered from the
first run of the revised plan on.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Top leaves balanced to the partitions' inner insertion. A register stage on a tap halfway along antenna 3's gated trunk (about 1.55 ns) plus the partition's inner insertion of 1.89 to 2.19 ns arrives at 3.44 to 3.74 ns, while partition flops reach 4.30 ns, a union of 0.86 ns. A leaf on the ungated trunk also lacks the gate's 0.23 ns.
     - One absolute target for every top leaf, the partitions' mean flop arrival from the pin at that corner. Each branch is sized to the target minus its tap's arrival, judged on extracted wires at slow and fast.
     - Clock-tree report at slow and fast: arrivals by tap and region, union skew at most 0.7 ns.
   * - C2
     - serious
     - A tree built to 150 ps of clock-pin slew at typical comes to about 230 ps at slow, while the tree must be built to the SDC's clock-path limit at slow and measured at every tree pin.
     - The SDC of each level limits clock-path transition, and the tree is built to that limit at slow with margin. Every pin of the tree is read at each corner and mode.
     - Clock-tree report slew section, which fails where a pin is over. Sign-off clocks check at typical.
   * - C3
     - serious
     - Register stages added only for partitions 2 and 3 put their ``car_run`` one cycle behind partitions 0 and 1 and their DAC samples 8.138 ns late, 44 degrees at a 15 MHz offset. Staging only the failing bits of a bus pairs codes with the wrong valid.
     - One stage count for each interface group, the same for all four antennas and every bit of the group. The early issue of ``car_run`` counts every stage.
     - ``workload`` and ``startstop`` against the model: the four antennas' ``car_run`` and DAC samples in the same cycle. Release latency figure.
   * - C4
     - minor
     - A port-buffer band of four rows raises the box height from 2,562.84 to 2,577.96 um, which reads as over the outline.
     - The locked goal of the top is 10.6 mm2 of bounding box, which the taller box meets (10.57 mm2, ratio 1.590). The band is as narrow as the buffers allow, one row in the present 7.56 um strip where its clearances permit, with the DAC pins at least one buffer width apart, and at most four rows.
     - Sign-off die-area goal. Floorplan check of the band, the buffer positions and the strip width.

4 Review of the output format change
====================================

The output format register of release 1.3, added by a functional ECO on the
routed release 1.2, was reviewed against the requirements and the whole plan.
The cases found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Each format bit has its own synchroniser and the held pair loads in every idle cycle. A write of 0x3 that arrives two cycles before ``car_run`` rises can resolve bit 0 one cycle before bit 1, so the pair is frozen at 0x1 for the whole run while readback shows 0x3.
     - The held pair loads only when the synchronised pair equals its value of the cycle before. Ring writes are at least six ring cycles apart, so a settled pair is always seen.
     - ``make check-format-proof``: a k-induction proof of the held pair with each first synchroniser stage free to resolve a cycle late, and ``check-format-proof-case``, in which the proof fails without the settled term. ``+test=format_all`` lands writes from 8 cycles before to 3 after the end of a lead-in, which RTL simulation cannot split. Sign-off crossings check on the ECO configuration.
   * - E2
     - serious
     - An ECO that copies only the cones of the format register, the held pair and the DAC register leaves the ring node's read-data register and the four synchroniser flops as released, so a read of 0x03 returns zero.
     - The changed registers are found by comparing the patched and released netlists register by register, and every changed or new register's cone is copied.
     - The ECO stage's register comparison (34 changed, 10 new, the read shift register among them) and its own check of the edited netlist. Sign-off equivalence of the ECO netlist with the patched RTL, and ``+test=format_all`` readback in its gate simulation.
   * - E3
     - serious
     - The held pair and the DAC register run on the antenna-gated clock, so after a reset or a write while stopped ``dacN_data`` stays 0x00000000 until the next lead-in, which an offset-binary receiver reads as full-scale negative.
     - The Interface defines ``dacN_data`` in every cycle, and the integration notes require the transmit block to send its own idle code while ``dacN_valid`` is low.
     - The testbench checks ``dacN_data`` in every cycle of every run, and ``+test=format_all`` resets each domain with a format held and writes while stopped, in a lead-in, while running and while draining.
   * - E4
     - minor
     - The plan gave the release latency as 39 and 38 cycles, and the partition as 33,600 and 33,700 cells, in different places, each gap as large as what the ECO's checks must catch.
     - Base figures come from release 1.2's final database, and the ECO's targets allow no change to the latency.
     - The ECO configurations' latency goal (39 cycles, minimum and maximum), read from the patched testbench.

From release 1.4 the format is part of the RTL, and the same items are
covered by the main configurations of both levels: the bench run
``format_all``, ``make check-format-proof`` with its failing case on the RTL,
sign-off equivalence of each level's netlist with its RTL, the crossings check
with the format bits listed, and the release latency goal of exactly 39
cycles.

5 Review of the power recovery
==============================

The power recovery of release 1.4 (the format change in the RTL, and the
block's workload power 12% under release 1.3 with every target held) was
reviewed against the requirements and the whole plan. The cases found are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - minor
     - Read as a figure of the top's own cells, the top's goal of 213 mW would compare about 25 mW, so four partitions at 47.6 mW and an unchanged top (216.1 mW, 10.7% down) would pass.
     - No fault in the design. Sign-off's top figure counts each partition at its own run's figure (run 11: 241.4 mW = 4 x 53.9 + 25.8 mW), so the top's goal is the block's.
     - The ``power_mw`` goals of both release configurations (run 17: 37.8 and 169.1 mW), and the run record's table of power by group for both levels (``runs/release4.rst``).
   * - P2
     - serious
     - Leaf drivers sized to just meet 0.2 ns at slow on estimated wires. A leaf estimated at 0.19 ns that gains a tenth more load from routing reaches about 0.21 ns and fails the clock-path slew limit, while 150 ps at typical keeps no margin.
     - Every tree buffer is sized against the flow's build limit of 0.16 ns at slow (0.08 ns above the leaves), 20% under the SDC's 0.2 ns, and the clock-tree stage stops on a pin over it.
     - ``make clock-report``: slew at every tree pin on the extracted layout at slow, typical and fast, in both modes (run 17: at most 0.178 ns at slow and 113 ps at typical).
   * - P3
     - minor
     - A rule that no cell is added to reach a figure would forbid the leaf clock gates and the buffers that replace delay gates on the top's taps, which the same plan asks for.
     - The rule covers logic only. Clock gates and tree cells are counted by cell type before and after.
     - Section 8 of the clock-tree report (tree cells by type and level), and the run record's before-and-after count (runs 14 and 17).
   * - P4
     - serious
     - The chip balances the transmit block's capture clock and the frame strobe's launch to the published mean ``clk_dsp`` arrival. A tree one level shorter moves the DAC launch and the strobe capture earlier against a chip balanced to release 1.3, and neither level's sign-off reports it, since each counts from its own mean arrival.
     - The block keeps the mean arrival within 0.1 ns of release 1.3's published slow and fast figures, or the integration notes give the new figures as an interface change of release 1.4.
     - The integration figures' mean arrival at slow and fast against release 1.3's 3.943 and 1.701 ns (``make integration-figures``). Run 17 gives 3.588 and 1.500 ns, which the integration notes, section 2.1, publish as an interface change of release 1.4.

6 Review of the spare cells and the fixed outline
=================================================

Release 1.5 (spare cells at both levels, release 1.3's outline as a fixed
input, and the top's leaf splits rebuilt after run 18) was reviewed against
the requirements and the whole plan. The cases found are given in the
following table. Their IDs are those of this review and differ from the S1 to
S5 of section 2.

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
     - Every spare dont_touch from its creation, while spare flops are also tree sinks. The tree builder stops on a dont_touch flop, and the top's balance moves each sink by reconnecting its clock pin, so neither level can build its tree.
     - Spare gates, diodes and ties are dont_touch from their creation. Spare flops stay free until the trees and the top's balance are built, and are protected at the end of the clock tree stage.
     - Both levels built through the clock tree with the spares in, and the floorplan check on the final layout: every spare dont_touch, every input on a tie of its own cluster, every output open, every tie wire on Metal1 and Metal2. Run 20 (``d0ec7d8``): all held at both levels but the tie wires' layers. Run 21 (``2e79a82``): all held at both levels, with all 126 and 125 tie nets on Metal1 and Metal2 (Integration Notes, section 7.4). Run 23 (``6d46548``): all held, with all 126 and 114 tie nets on Metal1 and Metal2.
   * - S2
     - serious
     - A grid over the logic areas alone misses the top's register stages under the notch. The taps ``clk_dsp_ungated2_tap_3`` and ``_tap_4`` (24 flops each in run 17) lie in the strip and the channel mouth between partitions 2 and 3, about 850 to 1,070 um from the north-west quadrant, so the 250 um reach fails on the carrier controls of antennas 2 and 3.
     - Clusters follow the register areas: a grid over the partition's logic band and the top's quadrant, and clusters along the strip under the notch and at the channel mouths that hold register stages. A coverage pass adds a cluster wherever a register is still out of reach.
     - Floorplan check: distance from every register to the nearest cluster, at most 250 um. Run 20 (``d0ec7d8``) on the final layouts: worst 214.3 um in the partition and 204.0 um in the top, none beyond. Run 21 (``2e79a82``): worst 214.8 um and 203.5 um, none beyond. Run 23 (``6d46548``): worst 214.8 um and 206.6 um, none beyond.
   * - S3
     - serious
     - Release 1.3's change needed ``clk_ring`` registers in the partition's ring node. With ``clk_dsp`` spare flops alone, a fix must move a flop's clock pin from a balanced ``clk_dsp`` leaf to a new ``clk_ring`` wire, which changes both trees after sign-off.
     - A spare flop is a sink of the clock of the registers around its cluster, at both levels, with at least four ``clk_ring`` flops beside each ring node. The spare table names the clocks of every cluster.
     - ``make spare-table``: the clock of every spare flop, traced to its clock port, by cluster in the Caracara-DUC Integration Notes, section 7. Floorplan check: every register within 250 um of a spare flop of its own clock. Run 20 (``d0ec7d8``): worst 216.7 um (``clk_dsp``) and 213.3 um (``clk_ring``) in the partition, 204.0, 232.2 (``clk_fh``) and 190.9 um in the top. Run 21 (``2e79a82``): 216.7 and 213.5 um in the partition, 203.5, 231.3 (``clk_fh``) and 184.8 um in the top. Run 23 (``6d46548``): 216.7 and 213.5 um in the partition, 206.6, 201.1 (``clk_fh``) and 183.4 um in the top.
   * - S4
     - serious
     - A grid of about 20 clusters at 250 um leaves about two multiplexers and four flops within reach of the DAC output register, while release 1.3's change rewrote all 32 DAC register inputs (32 selections, 8 flops) and used 15 buffers. That change could not be made again there.
     - The clusters within 250 um of the output stage and of the ring node hold at least once what release 1.3's change placed there, by cell type, and each level holds at least twice the change's 147 cells and 10 registers. Every cluster holds a delay cell for hold.
     - ``make spare-table`` by cluster and kind. Floorplan check of the mix of every cluster, of each extra cluster against its registers, and of each level's totals. Run 19's spares stage: 429 spare cells besides the ties, 62 of them flops, in the partition and 421 (76 flops) in the top, against at least 294 and 20. Runs 20 (``d0ec7d8``) and 21 (``2e79a82``) on the final layouts: the same counts, and every cluster's mix held. Run 23 (``6d46548``): the partition's counts again, and 381 spare cells besides the ties (72 flops) in the top's 24 clusters, placed round release 1.6's netlist, with every cluster's mix held.
   * - S5
     - serious
     - A spare ``dfrbp`` used as a functional register in release 1.6 can never be scanned, so the block loses full-scan shift, and turning it into a scan flop is a change of the base layers.
     - Spare flops are the scan stage's ``sg13g2_sdfrbpq_1`` with scan enable tied low. A fix stitches a used spare into the nearest chain of its clock in metal, within the chain limit of 820 flops. Unused spare flops are on no chain and are named with that reason.
     - The floorplan check's chain trace, which names every unused spare flop, and the scan shift simulation through every chain (``make check-scan``). Runs 20 (``d0ec7d8``), 21 (``2e79a82``) and 23 (``6d46548``). A fix in metal with the used spares on their chains, which no release has made yet: release 1.6 is a full-layer revision of the top and uses no spare.
   * - S6
     - minor
     - A fix in metal only cannot add an antenna diode, and a long new wire to a spare input can break the antenna rule.
     - An antenna diode (``sg13g2_antennanp``) in every cluster, which a fix connects to a new long input net.
     - ``make spare-table`` and the floorplan check of the mix: a diode in every cluster. Runs 20 (``d0ec7d8``), 21 (``2e79a82``) and 23 (``6d46548``). The antenna check and the stricter antenna deck (``make antenna-strict``) after a fix in metal.
   * - S7
     - minor
     - A spare flop in an empty part of the top's quadrant, far from every tap, would bring back chains of small split buffers like run 18's.
     - A cluster with no register of a clock in reach gets no flop of that clock.
     - Floorplan check: a register of its clock within 250 um of every spare flop. ``make clock-report``: skew, and slew at every tree pin, at slow, typical and fast. Runs 20 (``d0ec7d8``), 21 (``2e79a82``) and 23 (``6d46548``).
