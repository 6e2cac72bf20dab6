.. ---------------------------------------------------------------
.. routing.rst
.. Clock trees, routing and sign-off of both levels
.. ---------------------------------------------------------------

==================================
Clock Trees, Routing and Sign-off
==================================

Both levels were taken from placement through clock tree synthesis, repair,
global and detailed routing, fill and streaming with the stages that follow
``place`` in ``flow/stages.mk``. Run 3 built the partition from the RTL of
commit ``9e9c10f`` and served to bring the stages up. Run 4 rebuilt every
stage from a clean checkout of commit ``668005f``, which holds the pipelined
carrier chains, with 8 threads. Slack is at the slow corner with 5% derates
and the specification's uncertainty, hold at both corners.

1 Partition
===========

1.1 Clock tree
--------------

The partition's tree is built by the tool with leaf clusters of 8 sinks, a
buffer every 150 um and ``sg13g2_buf_16`` at the root. The two carrier gates
sit behind the clock port, and the tool balanced the ungated branch (decoder,
block writer, output stage, port registers) against them with 11 buffers in
series. The tree as measured by ``scripts/clock_tree_report.tcl`` on the
routed partition is given in the following table.

==========================  ==============  ==============
Figure                      Slow            Fast
==========================  ==============  ==============
Flop arrivals (ns)          1.663 to 2.202  0.750 to 0.998
Skew (ns)                   0.539           0.248
Carrier gate clock (ns)     0.383, 0.388    0.179, 0.182
Carrier gate enable slack   5.16, 5.33 ns   6.73, 6.79 ns
Gated flops                 2,068 of 2,856  2,068 of 2,856
==========================  ==============  ==============

Written without a driving cell on the port, as the top sees it, the
partition's own views give 1.312 to 1.828 ns (mean 1.539 ns) at the slow
corner. The top balances its leaves to that mean.

1.2 Faults found in run 3
-------------------------

Run 3 routed clean (0 router violations, no overflow), but its extracted
timing and sign-off showed four faults of the flow::

    [INFO FLW-0030] clk_dsp slow: WNS 1.624 ns, TNS 0.000 ns, 0 failing
    [INFO FLW-0031] hold slow: worst -0.735 ns, 93 failing
    fail hold/func/fast_1p32V_m40C: -0.049365 ns (at least 0), u_buffer0.write_data[12]$_DFFE_PN0P_/Q to u_buffer1.u_sram/A_DIN[12]
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_buffer0.u_sram/B_DOUT[4] 85.66 fF (at most 64)

The first two lines were wrong figures: in a session with two corners,
``extract_parasitics`` annotates only the first, so the fast corner was timed
without wires. The final stage now writes the extraction and reads it back,
and then reads +0.326 ns and -0.026 ns. The hold miss at the SRAM write port
and the load on the SRAM read data are real. The routes' estimates read the
clocks about 0.3 ns slower than the extraction does and the SRAM nets lighter,
so global routing now repairs hold with a margin of 0.15 ns and load and slew
with margins of 40% and 20%. The antenna repair after detailed routing failed
to place its diodes between fill cells (DPL-0036), so each round now takes
the fill out and puts it back.

1.3 Run 4
---------

The figures of the partition in run 4 are given in the following table.

===================================  ===============  ==================
Figure                               Value            Source
===================================  ===============  ==================
Setup WNS after the tree (ns)        +0.846           estimate
Setup WNS at global route (ns)       +0.989           estimate
Setup WNS, routed (ns)               +1.094           extracted, nominal
Hold, slow and fast (ns)             +0.022, -0.035   extracted, nominal
Global route overflow                0                Metal2 at 60%
Router violations                    0                4th pass
Placed cells                         33,465           60.4% utilization
Hold buffers at global route         133              margin 0.15 ns
===================================  ===============  ==================

Sign-off (``build/signoff-runs/antenna``) passed DRC (0 markers), LVS,
routing, antennas, crossings, equivalence, IR drop (0.15%) and the clock
checks, with setup at +1.429 ns. It failed on the mutants of the bench
(83.3% against 85%), on the record of figures, and on two layout items::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_buffer1.u_sram/B_DOUT[29] 70.65 fF (at most 64)
    fail hold/func/fast_1p32V_m40C: -0.033712 ns (at least 0), car_lead[0] to u_chain0.lead$_DFF_PN0_/D

The hold miss is a port register. The reference register that sign-off picks
at the mean arrival is 0.21 ns earlier than ``u_chain0.lead`` at the fast
corner, and the repair at global route left the input path 0.014 ns short.

1.4 ECO attempts
----------------

Two ECO rounds were tried on the routed database of run 4, each repairing
with margins, taking the wires off every net whose pins changed or moved
(20 and 76 nets) and routing again (0 router violations, 0 antenna
violations). Neither is in the flow, because neither mended both misses.
Their figures are given in the following table.

=============================  ==================  ==================
Figure                         Repair on the SPEF  Repair on estimates
=============================  ==================  ==================
Buffers added                  5                   16
Hold, fast (ns, flow)          +0.099              -0.035
SRAM ``B_DOUT`` load (fF)      70.7 (sign-off)     not signed off
SRAM ``A_ADDR[7]`` slew (ns)   2.205 (sign-off)    not signed off
=============================  ==================  ==================

The first round read the routing stage's extraction. Its hold fix worked,
but the nets that it split had no parasitics (``EST-0027``), so a buffer on
the shared SRAM address bit was sized on a wire load model and left a slew
of 2.2 ns at the slow corner, and the SRAM outputs were not split. The second
round sized on placement estimates, on which the hold path already met. A
round that splits the SRAM outputs by their extracted load and then repairs
hold on the extraction is the next step. A first attempt also stopped with
``DRT-1010`` (a non-orthogonal wire), because the extraction ran in the same
session and drops the router's patches.

2 Top
=====

2.1 Clock structure
-------------------

``flow/cts_caracara_duc.tcl`` draws the planned structure. A chain of
``sg13g2_buf_16`` every 250 um runs from the clk_dsp pin up the channel
between partitions 1 and 2 and along the strip to the root beside the notch
corner, where the four antenna gates stand. Each gate drives one strong
buffer beside it, which takes a gated trunk of 7 buffers along the strip and
down the channel that its partition's clock pin faces, and a local branch for
that antenna's reader and frame buffer read port. The ungated flops hang on a
branch of their own at the root. The tool builds only the leaf trees under
these branches and the clk_fh and clk_ring trees. Delay cells then go in at
the root of each leaf branch until its mean late arrival matches the
partition ports' mean plus the partitions' own mean latency.

2.2 Faults found on the way
---------------------------

On the placed partition's abstract, global routing of the top overflowed by
7,583 (``GRT-0116``), nearly all in the 7.56 um strip below the partitions::

    Metal1           565426         34034            6.02%             5 /  1 / 2965
    Metal3           385085         67982           17.65%             3 /  1 / 2974
    [('dac0_data', 908), ('dac1_data', 703), ('dac2_data', 608), ('dac3_data', 603), ('scan_out', 279), ...

No row runs under a partition, so each DAC output buffer had been legalised
into the nearest channel, and its bus ran sideways under the partition to
pins that lie straight below the partition's own. The partitions' chain pins
were at the far end of each partition from the pins that they join. The port
buffers behind partition outputs within 20 um of their pin are now removed,
so the partition's own output buffer drives the port, their nets are kept
from repair, and the chain pins sit at the mouth of the channel that the
partition's interface faces. Global routing then had no overflow.

In the flow's own mode the scan controls are timed from the mean clk_dsp
arrival. Once the tree exists, that reference lies 3.8 ns late, and their
paths into clk_fh and clk_ring, bounded at 8 ns with the clock latency
ignored, missed by 3.9 ns. Timing them from the pin instead moved their hold
checks by the same amount (1,078 endpoints). The flow mode now cuts those
paths alone, since both sign-off modes hold the scan controls by case
analysis.

2.3 Run 4
---------

The top was built on the partition's routed views of run 4. Its figures are
given in the following table.

===================================  ===================  ==================
Figure                               Value                Source
===================================  ===================  ==================
Setup WNS, routed (ns)               +0.502               extracted, nominal
Hold, slow and fast (ns)             +0.010, -0.017       extracted, nominal
Global route overflow                0                    Metal2 at 14%
Router violations                    0                    after antennas
Placed cells                         10,863               209,932 um2
Diodes at the partition pins         328                  before routing
Trunk, pin to root                   6 buffers, 1,347 um  0.76 ns at slow
Gated trunks                         7 buffers each       1,496 to 1,602 um
Delay cells on the leaf branches     10, 1, 2, 1, 1       ungated, antenna 0-3
===================================  ===================  ==================

The clock-tree report on the routed top (``runs/clock_tree_report.txt``)
gives the figures of the following table.

==================================  ==============  ==============  ========
Figure                              Slow            Fast            Target
==================================  ==============  ==============  ========
clk_dsp insertion (ns)              4.278           1.940           <= 5.1
Skew over every clk_dsp flop (ns)   0.919           0.418           <= 0.8
Partition port arrivals (ns)        2.047 to 2.102  0.943 to 0.966
Port arrival spread (ns)            0.055           0.024           <= 0.25
Antenna gate enable slack (ns)      4.38 to 4.42    6.37 to 6.39    >= 0
Top flops (ns)                      3.606 to 4.278  1.592 to 1.940
Partition flops (ns)                3.359 to 3.929  1.523 to 1.775
Gated share                         95.7%           95.7%           >= 90%
==================================  ==============  ==============  ========

The skew misses at the slow corner. The leaves were balanced on the routes'
estimates, on which the partition ports arrive at 2.23 to 2.34 ns. Extracted,
they arrive at 2.05 to 2.10 ns, so the top's flops sit 0.21 ns after the
partitions' mean, and antenna 3's port registers, which the placer put beside
partition 3, hang on a leaf buffer 1.1 mm away at the root. The same leaf
gives sign-off's clock-pin slew of 355 ps at the typical corner and its port
skew of 0.518 ns. Balancing on extracted wires and a leaf buffer beside each
far cluster are the next steps.

Sign-off of the top (``build/signoff-runs/top``) passed lock, equivalence,
RTL, crossings, the SDC checks, placement, grid, macros, antennas, routing,
DRC (0 markers), LVS, power, IR drop (0.21%), mutants and the goals, with
setup at +0.200 ns. It failed on the levels check, since the partition's run
failed, on the gate simulation of the synthesised top from two random start
states, and on::

    fail port_buffers: 132 ports meet logic with no buffer or pad between: dac0_data[0], ...
    fail hold/func/slow_1p08V_125C: -0.08608 ns (at least 0), feed[1].u_reader.start$_DFF_PN0_/Q to feed[3].u_reader.data_word[11]$_DFF_PN0_/SCD
    fail port_skew/func/slow_1p08V_125C/clk_dsp: 0.51763 ns (at most 0.5), feed[3].u_reader.rel_first$_DFF_PN0_/CLK at 4.229, mean 3.711
    fail slew/func/typ_1p20V_25C: 355.37 ps (at most 150), feed[3].u_reader.rel_valid$_DFF_PN0_/CLK; 28 of 1508 pins over
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst gain2191/X 627.8 fF (at most 600)
    fail slew/func/slow_1p08V_125C: 4 pins over; worst _09745_/B 2.694 ns (at most 2.507)

The DAC ports are driven by the partitions' own output buffers, since no row
runs in the 7.56 um strip under the partitions. A band of rows there, which
changes the outline of both levels, lets the port buffers stand below their
pins. The hold miss is a scan path between antenna 1's and antenna 3's leaves,
whose arrivals differ by 0.2 ns.

3 Not run or open
=================

Every miss of both levels stands in ``signoff/pending`` with its figure and
cause. The clock-path slew is not limited in the SDC, so the clock-tree
report does not read it. ``make signoff`` as a whole was not run from a clean
checkout in one go: run 4 built both levels from a clean checkout of
``668005f`` with the top's SDC of ``58ea6e0`` and the trunk naming of
the commit after it, and sign-off read that build. The RTL was changed again
after the build (``f5054e8``, DAC valid), so the next full run starts there.
