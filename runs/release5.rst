.. ---------------------------------------------------------------
.. release5.rst
.. Release 1.5 spare cells, fixed outline and its runs
.. ---------------------------------------------------------------

=====================================================
Runs 19 to 21: Release 1.5 Spare Cells and Outline
=====================================================

Release 1.5 is a full-layer revision of both levels with the function of
release 1.4. Both levels carry spare cells for fixes in metal only, both
outlines are release 1.3's again and fixed in the settings, and the top's
clock leaves are balanced leaf by leaf, which run 18 lacked. The RTL, model,
cases, testbench and synthesis are those of release 1.4, and the spares are
added after global placement, so the synthesised netlist and the mutant draw
are unchanged. Run 19 is the development build and run 20 the first release
run. Run 21 is the release run of release 1.5: it adds the fences round the
spare clusters and the route that holds the spare tie wires on Metal1 and
Metal2 (section 3.1), which run 20 lacked.

1 Changes
=========

The partition core is set to 987.36 x 1228.50 um in its settings
(``FLOORPLAN_CORE_SIZE``), which gives release 1.3's partition of 996.96 x
1236.06 um and block of 4098.72 x 2562.84 um. The size that the floorplan
derives from the netlist is now only reported.

A new stage, ``flow/spares.tcl``, runs between global placement and
placement. It finds every register of the level and its clock by tracing the
clock pin to a port, and places clusters:

- an extra cluster at the centroid of the registers that release 1.3's output
  format change touched, the DAC output register (``dac_data*``) and the ring
  node (``u_ring_node.*``), split into groups where the registers spread
  wider than the reach (the DAC register became three clusters, the top's
  ring node two);
- one cluster in each 250 um grid cell that holds registers not yet served,
  at the centroid of its registers, moved to the nearest free rows clear of
  keep-outs, blockages and the top's port-buffer band;
- a cluster at the centroid of any registers still further than 225 um (90%
  of the 250 um reach, for legalization) from every cluster.

Each cluster takes the base mix, and two scan flops of the clock that most
registers in reach use. Clocks whose registers would still be out of reach
of a spare flop of their own clock are added to the clusters that cover most
of them. A cluster with no register of a clock in reach takes no flop of it.
All inputs are tied to ``sg13g2_tielo`` cells of the cluster (at most 8 loads
each), spare flops take the clock net of the nearest register of their
clock, gates, diodes, ties and tie nets are dont_touch, and the flops become
dont_touch in the clock-tree stage after the trees and the top's balance are
built (``flow/cts.tcl``).

The top's clock leaves were rebuilt after run 18 (``e3ecad2``). A split of a
net over the fanout limit now leaves its driver only as many loads as leave
room for the new buffers, which stops the series of single-load splits that
sizing had turned into four ``buf_1`` in run 18. Splits left with one load
are taken out before sizing. The balance aims the latest leaf of each tap at
the target, at most 3.65 ns at slow (``CTS_LEAF_LATEST``), and delays early
leaves on their own, with every chain buffer sized before its delay is
measured and held in place while the stage legalizes.

2 Run 19
========

Run 19 is the development build in the working tree, on the partition first
(``make antenna-abstract antenna-gds THREADS=8``), then on the top. Its spares
stage reported the following (``reports/spares.txt``):

============  ========  ===========  =====  ====  ==========  =====================
Level         Clusters  Gates and    Flops  Ties  Area (um2)  Utilization without /
                        diodes                                with spares
============  ========  ===========  =====  ====  ==========  =====================
duc_antenna   25        367          62     126   8,800       51.96% / 52.69%
caracara_duc  27        345          76     125   9,205       54.47% / 54.56%
============  ========  ===========  =====  ====  ==========  =====================

The top's utilization counts the partitions and frame buffers as macro area,
so its spares move it by 0.09 points only.

The first build left the spare flops' clock pins open, since the stage took
only pins of signal type and ``CLK`` is a clock pin. The floorplan check
found it, the stage now connects ``CLK`` first and stops on any spare flop
without a clock, and the build was redone from the spares stage.

The partition's sign-off on run 19 (``signoff run --only
logic,layout,decks,timing,gatesim``) passed all 23 checks that it ran:
equivalence and the RTL match see the spares as extra cells that drive
nothing, and structure, crossings, LVS and gate simulation passed with them.
Its power was 38.15 mW, setup +0.434 ns and hold +0.094 ns.

The top's leaf fix was judged on run 18's placement and then on run 19's
spared placement, at the clock-tree stage and routed. The figures are given
in the following table (ns, slow corner unless marked).

==========================================  ===============  ===============  ===============
Figure                                      Run 18           Fix, run 18's    Fix, run 19's
                                                             placement        placement
==========================================  ===============  ===============  ===============
Top flops, clock-tree stage                 3.433 to 4.276   3.566 to 3.738   3.561 to 3.739
Worst spread within a tap                   0.669            0.093            0.095
Splits in series on one path                5                2                2
Block skew, routed, slow / fast             0.850 / 0.342    0.539 / 0.265    0.482 / 0.233
Insertion, routed                           4.240            3.994            3.960
Mean top arrival, routed, slow / fast       3.813 / 1.591    3.576 / 1.500    3.577 / 1.500
clk_dsp tree cells                          771              788              802
==========================================  ===============  ===============  ===============

The late leaf of run 18 came from the fanout branch of the slew rounds. It
kept a full group of 8 on its driver and moved only the rest, so the driver
ended with 9 loads, and each later round added one more single-load buffer in
series (``clknet_0_clk_dsp_ungated0_tap_0_net_split_3`` to ``split_1``).

3 Tie nets on Metal1 and Metal2
===============================

The plan asks for every spare input tied on Metal1 or Metal2. The router took
Metal3 for the horizontal runs of 124 of the partition's 126 tie nets in run
19. Two attempts were made on the partition:

- The tie nets' Metal3 guides were replaced by Metal1 and Metal2 guides of the
  same boxes. The router still used Metal3 on 124 of them.
- The tie nets were routed alone on Metal1 and Metal2 in a session of their
  own, with the other nets' guides set aside. All 126 routed there with no
  violation, in 10 minutes. The detailed route of the other nets then took
  120 of them up to Metal3 again. With the tie nets' guides removed for that
  route, it had not converged after four passes (1,198 violations after 18
  minutes, against about 2,600 at that point normally), and it was stopped.

Neither was kept, and run 20 routes the tie nets with the rest. The
floorplan check on its final layouts fails on this judgement.

A third attempt ran after run 20, on run 19's partition: the tie nets, routed
alone as above, were made special nets without guides for the main route, so
that the router treats them as fixed, and plain nets again afterwards. The
route converged to no violation in the usual number of passes, and all 126
tie nets stayed on Metal1 and Metal2. It was not built into the flow: the
router may not see a special net's plain wires, so shorts against the tie
wires would go unreported, and neither sign-off's routing check nor LVS was
run on that database. The trials below show that this was so: held with their
shapes visible, the same tie wires left hundreds of violations that the third
attempt's route never met.

3.1 The tie route of run 21
---------------------------

Run 21 routes the tie nets in three steps:

- ``flow/place.tcl`` fences each cluster where its spares were legalized. The
  spares are held (``FIRM``) in an exclusive region over the rows of their
  bounding box, so no other cell, clock and repair buffers included, is
  placed among them. A row of the box that meets a placement blockage or a
  macro keeps only the spares' own span in it, and clusters that share a
  stretch of a row share one fence.
- A new stage, ``flow/ties.tcl``, runs between global and detailed routing.
  It routes the tie nets alone on Metal1 and Metal2, with the other nets'
  guides set aside and given back, the tie guides above Metal2 moved down to
  Metal1 and Metal2, and a Metal2 obstruction over each spare flop's clock
  pin for that route alone. It stops unless every tie net is on Metal1 and
  Metal2 with no violation left.
- ``flow/route.tcl`` holds the tie nets through the main route and its
  antenna rounds. Each tie net's shapes are copied into special wires, the net
  is made special, and its own wire is detached from it. Afterwards the
  special wires are removed, the wire is attached again, and the stage stops
  unless every tie net is on Metal1 and Metal2.

The steps were found by trials in the working tree, each judged at the
detailed route of one level:

================================  =========================================  ============================================
Trial                             Result                                     Cause and change
================================  =========================================  ============================================
Tie wires held, no fence, on      Top: about 300 violations from the 10th    The tie route ran 2,304 um of Metal2 across
run 20's databases                pass on (261 shorts, 63 spacing after 6    the rows and 820 um of Metal1 over the other
                                  passes, 294 naming a tie net), all at      cells of the clusters, so their pins had no
                                  other cells' pins on Metal2. Partition:    way in: fence the clusters
                                  1,020 after 5 passes (run 20: none)
Fence over each cluster's         Partition: 2 violations left, both tie     Clock pins of spare flops covered by tie
bounding box, spares free         wires against the clock nets of spare      wires: keep them clear in the tie route.
                                  flops. Top: a spare left off its row       The box reached the top's channel
                                  beside the channel blockage, and a spare   blockage, and a full fence left no room:
                                  flop that could not be legalized after     hold the spares and fence row by row
                                  the tree
Fence over the spares' span in    Partition: 126 to 155 violations from      The tie wires ran between the rows over
each row, spares held             the 12th pass on, 144 of 155 between a     other cells: fence the rows of the whole box
                                  tie wire and another net outside the       again, off blockages and macros
                                  fences, 104 of them at that net's pin
Rows of the bounding box, off     Partition: no violation at the 5th pass,   The antenna rounds destroyed the held
blockages and macros              then all 126 tie nets unrouted after the   nets' wires: detach them while held
                                  antenna rounds
The same, wires detached, on the  22 violations at the 5th pass, 4 to 6      Cells in rows that the channel blockage
top                               from the 12th to the 49th (about 14        keeps out of fence c23, and a clock tap
                                  minutes a pass there), all but one         held in place beside c21: keep every pin
                                  between tie wires of c21 and c23 and       of another net within 10 um of a cluster
                                  other nets                                 clear in the tie route
Pins of other nets kept clear     Top: no violation left by the tie route    Run 21's flow (``75c913d``)
(6,146 on the top)                after 11 passes, none in the main route
                                  at the 7th pass and none after the
                                  antenna round; all 125 tie nets on
                                  Metal1 and Metal2
================================  =========================================  ============================================

With the fences the tie route took 6 passes in the partition and 11 in the
top, against 48 in the partition without them.

The stages' own judgements were each seen to fail once: the tie-layer
judgement on run 20's routed partition stopped with 124 of 126 tie nets off
Metal1 and Metal2, and the reading of the router's report stopped on a report
that holds one violation.

4 Run 20
========

Run 20 is the release run: ``make signoff THREADS=8`` in a clean clone of
``d0ec7d8`` with an empty ``HOME``. Both layouts were built in 39 minutes
(06:32 to 07:11), the partition's sign-off ended at 07:20 and the top's at
07:46, and the release bars followed. The figures are given against run 17,
release 1.4's release run, in the following table. Power is sign-off's
workload figure at typical; the clock figures are from ``make clock-report``
and ``make integration-figures`` (slow corner unless marked).

=========================================  ==========================  ==========================
Figure                                     Run 17 (``333ced3``)        Run 20 (``d0ec7d8``)
=========================================  ==========================  ==========================
Partition die                              996.48 x 1236.06 um         996.96 x 1236.06 um
Block bounding box                         4096.80 x 2562.84 um        4098.72 x 2562.84 um
Partition utilization at placement         52.0% (sized core)          51.96% without spares,
                                                                       52.69% with
Partition placed cells                     33,193                      33,749 (33,194 without
                                                                       spares)
Top placed cells                           12,265                      12,898 (12,352 without
                                                                       spares)
Partition cell area                        471,437 um2                 480,281 um2 (471,481
                                                                       without spares)
Spare cells, partition                     none                        555: 367 gates and diodes,
                                                                       62 flops, 126 ties
Spare cells, top                           none                        546: 345 gates and diodes,
                                                                       76 flops, 125 ties
Power, partition (mW)                      37.77: clock 5.67, regs     38.15: clock 5.80, regs
                                           19.56, logic 12.09,         19.85, logic 12.04,
                                           memories 0.46               memories 0.46
Power, block (mW)                          169.11, top's own 18.02     171.16, top's own 18.57
Top's own power by group (mW)              clock 5.89, regs 6.29,      clock 6.14, regs 6.57,
                                           logic 1.04, buffers 4.80    logic 1.06, buffers 4.80
clk_dsp tree cells, partition              589                         608 (85 ``buf_1``, 404
                                                                       ``buf_2``, 43 ``buf_4``,
                                                                       57 ``buf_8``, 17
                                                                       ``buf_16``, 2 gates)
clk_dsp tree cells, top                    750                         819 (499 ``buf_1``, 160
                                                                       ``buf_2``, 49 ``buf_4``,
                                                                       68 ``buf_8``, 39
                                                                       ``buf_16``, 4 gates)
Insertion                                  3.955 ns                    4.003 ns
Skew over every clk_dsp flop, slow / fast  0.430 / 0.216 ns            0.512 / 0.252 ns
Partition register skew                    0.219 ns                    0.262 ns
Scheduler flops below the tap              124 flops, 3.758 to 3.815   124 flops, 3.552 to 3.670
``clk_dsp_ungated0_tap_0``                 ns (run 18: to 4.240 ns)    ns
Mean clk_dsp arrival, slow / fast          3.588 / 1.500 ns            3.416 / 1.432 ns
Gated share                                94.9% of 12,535 flops       94.8% of 12,797 flops, 262
                                                                       spare flops counted
Setup, partition / top                     +0.484 / +0.481 ns          +0.434 / +0.463 ns
Hold, partition / top                      +0.123 / +0.113 ns          +0.094 / +0.100 ns
Clock-pin slew at typical                  104.3 / 113.0 ps            103.2 / 114.2 ps
IR drop, partition / top                   0.09% / 0.25%               0.08% / 0.24%
=========================================  ==========================  ==========================

The sign-off command's verdicts (``build/signoff-runs/``), the recorded runs
and then the release bars::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL caracara_duc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The whole of ``make signoff`` took 95 minutes (06:32 to 08:07) and ended with::

    signoff: failed: signoff-release-antenna signoff-release-top check-floorplan-final

The stricter antenna deck (the kit's deck with only diffusion already joined
counted, the recipe of ``make antenna-strict`` run by hand on run 20's GDS)
found 0 markers on both levels.

The clock-tree report's summary lines at the top::

    met    skew 0.512 ns over all clk_dsp flops, 3.491 to 4.003 (limit 0.8)
    met    skew 0.252 ns over all clk_dsp flops, 1.465 to 1.717 (limit 0.8)
    met    insertion 4.003 ns (limit 5.1)
    met    gated share 94.8% of 12797 flops, 262 spare flops counted (limit 90%)
    clk_dsp_ungated0_tap_0           ( 1835.5,  1268.2)  out  2.838  slew 0.066  flops  124 at  3.552 to  3.670

The floorplan check on the final layouts (``make check-floorplan-final``)::

    ok   registers within 250 um of spare gates: worst 214.3 um, u_chain0.u_nco.frequency\[21\]$_DFFE_PN0P_ to c02, 0 of 3151 beyond
    ok   429 spare cells besides 126 ties (at least 294), 62 spare flops (at least 20)
    FAIL 126 spare tie nets on Metal1 and Metal2 with Via1, 124 elsewhere ...
    ok   registers within 250 um of spare gates: worst 204.0 um, antenna_lead\[2\]$_DFF_PN0_ to c15, 0 of 1668 beyond
    FAIL 125 spare tie nets on Metal1 and Metal2 with Via1, 121 elsewhere ...

The power of a partition rose by 0.38 mW, mostly the 62 spare flops' clock
pins and the tree buffers that drive them (clock tree +0.13 mW, registers
+0.29 mW). The top's own power rose by 0.55 mW for its 76 spare flops and the
longer leaf chains. Both goals hold (47.6 and 213 mW).

The mean ``clk_dsp`` arrival at slow is 0.172 ns earlier than release 1.4's
published 3.588 ns, outside the 0.1 ns that the plan allows, while the fast
one is 0.068 ns earlier. The top's leaves aimed no later than 3.65 ns at the
clock-tree stage, which held the mean of the top's own flops near 3.58 ns in
run 19, but the published mean is taken over every clock sink of the level,
and it fell further. The integration notes, section 2.2, give the new figures
and windows as an interface change of release 1.5.

Every pin of both levels is where release 1.3 put it. The pin table of the
integration figures of run 20 equals release 1.3's (run 11's) line for line,
and a comparison of pin shapes, run once for this record, found the 117 pins
of the partition's abstract identical to release 1.3's partition view and
the 311 pin shapes of the top identical to release 1.3's final top database.

5 Run 21
========

Run 21 is the release run of release 1.5: ``make signoff THREADS=8`` in a
clean clone of ``2e79a82`` with an empty ``HOME``. Both layouts were built in
47 minutes (12:22 to 13:09), and the whole of ``make signoff`` took
98 minutes (12:22 to 14:00). Six earlier starts of run 21 were stopped as
soon as a trial of section 3.1 or an early check showed a fault in the flow;
the last of them (``75c913d``) built the partition, and sign-off's routing
check on it (``signoff run --only``, in a folder of its own) found one Metal2
area below the minimum at the unused ``scan_mode`` port, which the tie
route's router had reached down to (``2e79a82`` removes such wires). On run
21's partition the same early check of routing, LVS, DRC and antennas passed.

The tie route took 1.5 minutes in the partition and 1.7 in the top; the main
route reached no violation at its 5th pass in the partition and its 7th in
the top. The figures are given against run 17 in the following table, as in
section 4, where run 20's stand.

=========================================  ==========================  ==========================
Figure                                     Run 17 (``333ced3``)        Run 21 (``2e79a82``)
=========================================  ==========================  ==========================
Partition die                              996.48 x 1236.06 um         996.96 x 1236.06 um
Block bounding box                         4096.80 x 2562.84 um        4098.72 x 2562.84 um
Partition utilization at placement         52.0% (sized core)          51.96% without spares,
                                                                       52.69% with
Partition placed cells                     33,193                      33,761 (33,206 without
                                                                       spares)
Top placed cells                           12,265                      12,840 (12,294 without
                                                                       spares)
Partition cell area                        471,437 um2                 480,469 um2
Spare cells, partition                     none                        555: 367 gates and diodes,
                                                                       62 flops, 126 ties
Spare cells, top                           none                        546: 345 gates and diodes,
                                                                       76 flops, 125 ties
Spare fences, partition / top              none                        23 of 26,405 um2 / 27 of
                                                                       22,776 um2
Tie nets on Metal1 and Metal2 alone        none                        126 of 126 / 125 of 125
                                                                       (run 20: 2 / 4)
Power, partition (mW)                      37.77: clock 5.67, regs     38.26: clock 5.86, regs
                                           19.56, logic 12.09,         19.86, logic 12.09,
                                           memories 0.46               memories 0.46
Power, block (mW)                          169.11, top's own 18.02     171.50, top's own 18.46
Top's own power by group (mW)              clock 5.89, regs 6.29,      clock 6.04, regs 6.57,
                                                                       logic 1.05, buffers 4.80
                                           logic 1.04, buffers 4.80
clk_dsp tree cells, partition              589                         618 (83 ``buf_1``, 417
                                                                       ``buf_2``, 41 ``buf_4``,
                                                                       58 ``buf_8``, 17
                                                                       ``buf_16``, 2 gates)
clk_dsp tree cells, top                    750                         775 (456 ``buf_1``, 156
                                                                       ``buf_2``, 56 ``buf_4``,
                                                                       63 ``buf_8``, 40
                                                                       ``buf_16``, 4 gates)
Insertion                                  3.955 ns                    3.997 ns
Skew over every clk_dsp flop, slow / fast  0.430 / 0.216 ns            0.521 / 0.258 ns
Partition register skew                    0.219 ns                    0.268 ns
Scheduler flops below the tap              124 flops, 3.758 to 3.815   124 flops, 3.647 to 3.708
``clk_dsp_ungated0_tap_0``                 ns (run 18: to 4.240 ns)    ns
Mean clk_dsp arrival, slow / fast          3.588 / 1.500 ns            3.418 / 1.433 ns
Gated share                                94.9% of 12,535 flops       94.8% of 12,797 flops, 262
                                                                       spare flops counted
Setup, partition / top                     +0.484 / +0.481 ns          +0.498 / +0.501 ns
Hold, partition / top                      +0.123 / +0.113 ns          +0.131 / +0.110 ns
Clock-pin slew at typical                  104.3 / 113.0 ps            102.1 / 117.0 ps
IR drop, partition / top                   0.09% / 0.25%               0.08% / 0.24%
=========================================  ==========================  ==========================

The sign-off command's verdicts, the recorded runs and then the release
bars::

    SIGNOFF OPEN duc_antenna (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN caracara_duc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL duc_antenna (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL caracara_duc (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

``make signoff`` ended with the following line; the case's failure is given in
section 6::

    signoff: failed: signoff-release-antenna signoff-release-top check-floorplan-spare-case

The floorplan check on the final layouts (``make check-floorplan-final``)::

    ok   registers within 250 um of spare gates: worst 214.8 um, u_chain0.u_nco.frequency\[21\]$_DFFE_PN0P_ to c02, 0 of 3151 beyond
    ok   126 spare tie nets on Metal1 and Metal2 with Via1, 0 elsewhere
    FLOORPLAN CHECK PASSED
    ok   registers within 250 um of spare gates: worst 203.5 um, antenna_lead\[0\]$_DFF_PN0_ to c17, 0 of 1668 beyond
    ok   125 spare tie nets on Metal1 and Metal2 with Via1, 0 elsewhere
    FLOORPLAN CHECK PASSED

The clock-tree report's summary lines::

    met    skew 0.521 ns over all clk_dsp flops, 3.476 to 3.997 (limit 0.8)
    met    skew 0.258 ns over all clk_dsp flops, 1.459 to 1.717 (limit 0.8)
    met    insertion 3.997 ns (limit 5.1)
    met    gated share 94.8% of 12797 flops, 262 spare flops counted (limit 90%)
    clk_dsp_ungated0_tap_0           ( 1835.5,  1268.2)  out  3.149  slew 0.080  flops  124 at  3.647 to  3.708

Against run 20, the partition's power rose by 0.11 mW to 38.26 mW and the
block's by 0.34 mW to 171.50 mW, setup slack rose to +0.498 and +0.501 ns and
hold slack to +0.131 and +0.110 ns, insertion and skew moved by less than
0.01 ns, and the scheduler flops below ``clk_dsp_ungated0_tap_0`` came about
0.05 to 0.1 ns later, still within the skew target. The mean ``clk_dsp`` arrival, 3.418 ns at slow and 1.433 ns at fast,
is within 0.002 ns of run 20's, so the interface change that the integration
notes publish (section 2.2) stands with run 21's figures. The stricter
antenna deck, the recipe of ``make antenna-strict`` run by hand on run 21's
GDS, found 0 markers on both levels. The pin table of run 21's integration
figures equals run 20's, and so release 1.3's, line for line.

6 What failed or went unchecked
===============================

- Run 20's ``make signoff`` ended with one failed part,
  ``check-floorplan-final``, on the tie nets' layers (section 3). Its recipe
  stops at the first level, so the top's final check was run by itself on run
  20's database, with the same single failure. Run 21 passes it at both
  levels.
- Run 21's ``make signoff`` listed ``check-floorplan-spare-case`` as failed:
  its planted fault that moves cluster c04 away stopped with "Attempt to
  change the origin of FIRM instance" (ODB-0359), since the placement stage
  now holds the spares in place. The case script
  (``tests/cases/floorplan_spare_fault.tcl``) now frees each spare before it
  moves it and holds it again after. Its four faults were then run by hand, with
  the recipe of the target, on run 21's final partition: each fails the
  check with the judgements that it must break (1, 3, 1 and 4 ``FAIL`` lines,
  against at least 1, 3, 1 and 1).
- ``signoff run --release`` fails on both levels for the partition's mutant
  draw (24 of 30) and the top's ``levels`` check, as in releases 1.2 to 1.4.
- The mean ``clk_dsp`` arrival at slow moved by more than 0.1 ns (sections 4 and 5).
- After run 20's layouts and recorded sign-off runs had finished, a
  ``make antenna-strict`` given run 20's build folder from the working tree
  started to rebuild the partition there, since a stage's stamp names its
  input files by path. It was stopped during global placement. It had
  rewritten the partition's ``2_floorplan.odb`` and ``3_pdn.odb`` from the
  same inputs and the logs of those stages; no later database, view or GDS
  was touched, and the stamps were restored so that the rest of the run saw
  no change. The stricter antenna deck was then run by hand on run 20's GDS.
- Power was not judged at the clock-tree stage for the top's new leaves; the
  sign-off figure above is the first.
- No spare was used in a fix, so the procedure of the integration notes,
  section 7.3, is untried.
- No check of the project judges the fences themselves, their boxes or that
  no other cell lies inside them; they were judged only through the tie
  route's convergence and sign-off's placement, routing, DRC and LVS checks.
- The 10 um within which the tie route keeps other nets' pins clear was
  taken from the trials of section 3.1, not derived. The tie route also gave
  wires to nets at ports above Metal2 (115 in the partition, 241 in the top in
  run 21); the stage removes them, and the main route routes those nets in
  full.
- The stricter antenna deck was run by hand on run 21's GDS, with the recipe
  of ``make antenna-strict``, since ``make signoff`` does not run it.
