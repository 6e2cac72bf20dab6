<!-- ---------------------------------------------------------------
     README.md
     Caracara-DUC implementation repository
     --------------------------------------------------------------- -->

# Caracara-DUC

Caracara-DUC is the transmit IQ decompressor and digital upconverter of a 4T4R
small-cell radio unit, in IHP SG13G2. Compressed IQ frames from the fronthaul
PHY (`clk_fh`, 61.44 MHz) are buffered in four frame-buffer SRAMs, released on
the radio timeline of `clk_dsp` (122.88 MHz), decoded by a backward-adaptive
decoder, interpolated from 15.36 to 122.88 Msps in three halfband stages,
moved to their carrier offsets by an NCO and complex mixer, and delivered as
four 16-bit I/Q DAC streams. The top level `caracara_duc` holds the frame
receiver, the frame buffers, the scheduler, the readers and ring node 0, and
four copies of the hardened partition `duc_antenna` (`u_antenna0` to
`u_antenna3`), each with two carrier-buffer SRAMs. Carrier words travel a
register ring on `clk_ring` (20 MHz).

![Routed top level: the L outline, the frame buffers and top logic in the
north-west quadrant, the four partitions along the south edge and the
port-buffer band below them](doc/images/caracara_duc_final_small.png)

Release 1.6 mends two clock-domain crossings of the top and lays the top out
again on release 1.5's partition, whose sources, flow and settings are
unchanged. The period index now crosses to `clk_fh` with an acknowledge, so
the receiver's copy takes every status of the scheduler in order, also that of
a realignment acting in the cycle after a boundary, which release 1.5's plain
toggle could miss. `CARRIER_ENABLE` and `RELEASE_OFFSET` reach `clk_dsp` as
whole words (`rtl/duc_word_sync.sv`), so the bits of one write never act
apart. A `CARRIER_ENABLE` write now acts at a boundary when it takes effect
more than 7 cycles before it, one cycle more than before (Interface, section
9). Both levels carry spare cells for fixes in metal only: clusters of gates,
a buffer, a delay cell, an antenna diode and scan flops over every register
area, with every input tied low on the cluster's own tie cells and every
output open, and extra clusters at the partition's DAC output stage and at the
ring nodes (`flow/spares.tcl`, Integration Notes, section 7). Each cluster is
fenced, and its tie nets are routed alone on Metal1 and Metal2 ahead of the
other nets (`flow/ties.tcl`), so that a fix cuts a tie there. Both outlines
are release 1.3's, fixed in the settings, so every pin is where release 1.3
put it (`runs/release6.rst`).

![Spare clusters of the top (orange) over its cell outlines: between the
frame-buffer rows, round the scheduler and along the strip under the
notch](doc/images/caracara_duc_spares.png)

Release 1.6 is **not signed off**: only the verdict SIGNOFF PASS of `signoff`
counts, and both levels read SIGNOFF OPEN (run 24), the partition for its
mutant draw and the top for its own draw and for the partition's. What still
fails stands in `signoff/pending` with its figure and cause, and is listed
below. Commit `32cd451` builds release 1.5 and runs its sign-off, and its
README gives release 1.5's figures; commits `8e89d80` and `085ff94` do the
same for releases 1.4 and 1.3. No fix in metal was made for release 1.6, so
no ECO script or patch stands for it.

## Targets and results

The specification's targets are given against the figures of run 24 in the
following table, with release 1.5's (run 21, `2e79a82`) beside them. Run 24
is the release run: `make signoff THREADS=8` in a clean clone of `3b65eb0`
with an empty `HOME` and an empty build folder built both layouts and judged
them. Its layouts equal those of run 23, the first release run of release
1.6, and so does every figure of its sign-off reports (`runs/release6.rst`,
section 5). Timing is
from `signoff` on the extracted layouts, at the slow corner for setup and at
every corner for hold, with 5% derates. Power is sign-off's workload figure
at the typical corner; the top's counts each partition at its own run's
figure, so it is the block's.

| Target | Limit | Release 1.6 (run 24, `3b65eb0`) | Release 1.5 (run 21) | From |
|---|---|---|---|---|
| Power, workload, partition | <= 47.6 mW (goal) | 38.3 mW: clock tree 5.9, registers 19.9, logic 12.1, memories 0.5 | 38.3 mW | sign-off `power` |
| Power, workload, block | <= 213 mW (goal) | 171.8 mW: 4 partitions and the top's own 18.7 (clock tree 6.2, registers 6.7, logic 1.0, frame buffers 4.8) | 171.5 mW | sign-off `power` |
| clk_dsp setup, partition | WNS >= 0 | +0.498 ns | +0.498 ns | sign-off |
| clk_dsp setup, top | WNS >= 0 | +0.457 ns | +0.501 ns | sign-off |
| Hold, every corner and mode | WNS >= 0 | +0.131 ns (partition), +0.086 ns (top) | +0.131, +0.110 ns | sign-off |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | pass | sign-off |
| Crossings | every crossing listed with its scheme | pass at both levels, with the index crossing's acknowledge and the ring words' synchronisers listed | pass | sign-off `crossings` |
| Clock tree | the specification's targets | every target met at both levels, corners and modes: insertion 3.977 ns, clk_dsp skew 0.511 ns (slow) and 0.238 ns (fast) over every flop, partition ports within 0.083 ns, 94.5% of 12,828 flops gated with 256 spare flops counted; clock-path slew within 0.2 ns at every tree pin | insertion 3.997 ns, skew 0.521 and 0.258 ns, 94.8% of 12,797 | clock-tree report |
| Scheduler registers below `clk_dsp_ungated0_tap_0` | within the skew target | 97 flops at 3.570 to 3.648 ns (slow) | 124 flops at 3.647 to 3.708 ns | clock-tree report |
| Partition register skew | <= 0.3 ns (plan) | 0.268 ns at slow | 0.268 ns | clock-tree report |
| Clock-pin slew | <= 150 ps at typical | 102.1 ps (partition), 109.2 ps (top) | 102.1, 117.0 ps | sign-off |
| Tree cells, clk_dsp | counted by type | partition 618, top 811 (490 `buf_1`, 165 `buf_2`, 42 `buf_4`, 71 `buf_8`, 39 `buf_16`, 4 gates); no dummy loads or delay gates | partition 618, top 775 | clock-tree report, section 8 |
| Mean clk_dsp arrival at the registers | release 1.5's 3.418 / 1.433 ns within 0.1 ns | 3.407 ns (slow) and 1.428 ns (fast), 0.011 and 0.005 ns earlier (Integration Notes, section 2.3) | 3.418, 1.433 ns, an interface change against release 1.4 | integration figures |
| Port register skew | sign-off's bar | 0.158 ns (partition), 0.115 ns (top) | 0.158, 0.223 ns | sign-off |
| Slew, load, fanout | Liberty and SDC limits | met at both levels | met | sign-off |
| Partition outline | <= 1,233,000 um2, release 1.3's | 996.96 x 1236.06 um, 1,232,302 um2, every pin as release 1.3's view | the same | sign-off goals |
| Top bounding box | <= 10,600,000 um2, release 1.3's | 4098.72 x 2562.84 um, 10,504,364 um2, every pin as release 1.3's layout | the same | sign-off goals |
| Spare cells, partition | plan section 10 | 555 in 25 clusters: 367 gates and diodes, 62 scan flops, 126 ties, 8,800 um2, under 23 fences of 26,405 um2; every register within 214.8 um of a cluster and 216.7 um of a spare flop of its clock | the same | floorplan check, `reports/spares.txt` |
| Spare cells, top | plan section 10 | 495 in 24 clusters: 309 gates and diodes, 72 scan flops, 114 ties, 8,506 um2, under 24 fences of 22,500 um2; every register within 206.6 um of a cluster and of a spare flop of its clock | 546 in 27 clusters, 22,776 um2 of fences, 203.5 and 231.3 um | floorplan check |
| Spare inputs tied on Metal1 or Metal2 | plan section 10 | all 126 (partition) and 114 (top) tie nets on Metal1 and Metal2 with Via1 | all 126 and 125 | floorplan check on the final layouts |
| Utilization at placement | within 51 to 65% | partition 51.96% without spares, 52.69% with | the same | spares stage |
| Static IR drop | <= 1.5% per level | 0.08% (partition), 0.29% (top) | 0.08%, 0.24% | sign-off |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean | sign-off |
| Stricter antenna deck | ratio up to 220 | 0 markers on both levels | 0 markers | `make antenna-strict` on run 24's GDS, after `make signoff` |
| Partition size | about 29,000 logic and 33,700 placed | 28,779 logic cells, 33,761 placed (33,206 without spares), 480,469 um2 of cells | the same | sign-off |
| Total placed cells | about 146,000 | 147,992 (4 x 33,761 + 12,948); 145,277 without spares | 147,884; 145,118 | sign-off |
| Release latency | exactly 39 cycles (goal) | 39 cycles | 39 | bench workload |
| DAC samples per cycle | 1.0 | 1.0 | 1.0 | bench workload |
| Receiver's index copy (Specification, sections 2.1 and 5.3) | every status in order | the realignments one cycle after a boundary in `realign` and `realign_early` pass (both failed on release 1.5's RTL); the unit bench over 128 `clk_fh` phases passes with a round trip of 7 to 9 cycles against 14, and with random metastable samples in both synchronisers with lags of 7.02 to 21.00 cycles (at most 11.00 after a still status) and a round trip of 7 to 12, each within the Specification's bound; its plain-toggle cases fail, and three-stage synchronisers fail the bounds | not tested | bench, `check-index-crossing`, `check-index-crossing-meta` |
| Ring words taken whole (Specification, section 5.3) | proof | k-induction proof passes at 9 and 8 bits, its case without the compare fails; the bits of a write are taken at most one edge apart on run 24's layouts, with spans of 1.571 ns (slow) and 0.624 ns (fast) at most against 8.138 ns, its 8 ns detour case fails | none | `check-word-proof`, `check-word-spread` |
| Held format pair (review item E1) | proof | k-induction proof passes on the RTL, its case fails | the same | `check-format-proof` |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels, 12 runs; coverage 100% of lines and 99.7% (top) and 99.5% (partition) of branches | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 control | **top 25 of 30** and 18 of 20; **partition 24 of 30** (the six survivors of release 1.2) | 26 of 30; 24 of 30 | sign-off |

Three items stand in `signoff/pending` with their figures and causes:

- The partition's mutant draw, 24 of 30 (at least 85%), since release 1.2.
  None of its six survivors changes an output port, and sign-off's own proofs
  of the survivors end at the prover's frame limit or show a difference only
  with the partition's inputs unconstrained (`doc/verification.rst`,
  section 7).
- The top's mutant draw, 25 of 30, new with release 1.6's RTL. Four
  survivors are release 1.5's and the fifth, the ring word crossing's compare
  register never reset, changes no output, which `make
  check-word-reset-proof` proves and sign-off's own proof left undecided at
  its time limit (`doc/verification.rst`, section 11).
- The top's `levels` check, which reads OPEN for the partition's draw.

`signoff run --release` therefore fails on both levels. Run 24's `make
signoff` listed the release bars alone as failed (`runs/release6.rst`). No
limit in the lock was found to misstate the requirements.

## Building and testing

The project needs these tools on the machine: the installed `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, GNU make and Python 3, with the IHP SG13G2 kit in
`$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. Only
`signoff`'s verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants of both levels
(`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's
flow through placement with its checks (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies, then
`scripts/check_floorplan.tcl`), `signoff run --early` on the placed partition
and on the top's netlist, the floorplan check's failing case, and
`make ci-proof`: the proofs of the held format pair, of the ring word crossing
and of its compare register's reset, and the unit bench of the index crossing
to `clk_fh` in zero-delay simulation and with metastable samples, each with
its failing case. The format's bench run, `format_all`,
is one of the twelve runs of both levels. The partition's placement includes
the spares stage, and its floorplan check judges the spare clusters on the
placed partition. A rehearsal of CI from a clean clone of `3b65eb0` (run 24's
commit) with an empty `HOME` passed its 8 parts in 10 minutes on this 15-core
machine, with run 24's layouts building beside it, and one of `6302e67`
(run 24's records) passed them in 13 minutes beside the stricter antenna deck.

Flow targets, each stage with a checkpoint and redone only when the content
of its inputs changes: `make antenna-STAGE` and `make top-STAGE` with STAGE one
of `synth`, `floorplan`, `pdn`, `global-place`, `spares`, `place`, `cts`,
`global-route`, `route`, `final`, `gds`, `image` and `final-image`, and
`make antenna-abstract` for the partition's views for the top (LEF, and
Liberty at the slow, typical and fast corners, each written in a session of
its own). Results go to `build/flow/LEVEL/`: `1_synth.v`, one database a stage
up to `9_final.odb`, `9_final.v`, `9_final.def`, `9_final.gds`, and the
extraction `9_final.spef` with its slow and fast corners `9_final_slow.spef`
and `9_final_fast.spef` (12% more and less capacitance, as sign-off reads
them). The SDC of each level is `constraints/LEVEL.sdc`, whose mode (`func`
or `shift`) follows `SIGNOFF_MODE`.

`make signoff` rebuilds both levels from the sources to GDS, with the
pictures of both final layouts, then runs two lanes side by side, each with 7
jobs. The levels lane runs `signoff` with `--record` on the partition and then
on the top, which reads the partition's run (`signoff/duc_antenna.toml`,
`signoff/caracara_duc.toml`), and then the release bars of both. The checks
lane runs the project's own checks, which cover what `signoff` does not, and
the proofs and the unit bench. Every part runs to its end whatever
failed before, and the target fails at the end with the list of failed parts
(lane logs in `build/signoff-runs/*.lane.log`, and `make signoff-summary`
prints the list again from a finished run):

| Target | What it checks or builds |
|---|---|
| `clock-report` | clock trees of both levels at slow, typical and fast in both modes: trunk buffers, gates with enable slack, taps, partition ports, arrivals by region, insertion, skew over every clk_dsp flop, gated share and the slew at every tree pin; excerpt in `build/flow/clock_tree_report.txt` |
| `check-floorplan` | outline, partitions, channels and strips, pins by edge, the port-buffer band, scan chains, spare clusters on the placed levels |
| `check-floorplan-final`, `check-floorplan-spare-case` | the same on both final layouts: each spare cluster's mix, ties, open outputs and dont_touch, the reach from every register to a spare gate and to a spare flop of its clock, the tie wires on Metal1 and Metal2, unused spare flops named by the chain trace; four planted faults that must fail |
| `views` | hand-off views of both levels in `build/views/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) with `build/views/manifest.csv` |
| `check-views` | the top's Liberty view read back against its layout for every port budget at slow and fast, within 50 ps |
| `own-checks` | scan shift through every chain, four-state simulation of the outputs after reset, TopMetal2 wide-line spacing, flat timing across the hierarchy, the capture spread of the ring words that cross to `clk_dsp` whole (at most one edge, as their proof assumes; `check-word-spread`, with a case that adds 8 ns to one bit's wire and must fail), the window of a dsp reset around the receiver's `clk_fh` edges, timed through the reset synchroniser's clear against the Interface's 8 ns and 2 ns (`check-reset-window`, with a case that adds 3 ns to the clear's wire and must fail), and the clock-gate check: every bench run with a monitor of the four antenna gates and eight carrier gates, on the RTL and on both netlists of each level |
| `signoff-antenna`, `signoff-top` | `signoff run --record` on each level, the top on the partition's run |
| `signoff-release-antenna`, `signoff-release-top` | `signoff run --release` on each level, in folders of their own |
| `antenna-strict` | the kit's antenna deck with only diffusion already joined counted as protection, on both levels' GDS, markers counted by owner; fails on a sum over 220 (run once a release, outside `make signoff`) |
| `integration-figures` | the generated tables of the integration notes from a routed build |
| `spare-table`, `spare-table-case` | the spare cluster tables of the integration notes (`doc/spare_clusters.rst`) from both final layouts; its case on layouts without spares must fail |
| `check-format-proof`, `check-format-proof-case` | k-induction proof on the RTL that the held format pair is never half of two writes (review item E1), with its covers; its case, a copy whose load drops the settled term, must fail on a half pair |
| `check-word-proof`, `check-word-proof-case` | k-induction proof that `CARRIER_ENABLE` and `RELEASE_OFFSET` reach `clk_dsp` as whole words, old or new, once a write; its case, a copy without the settle compare, must fail on a mixed word |
| `check-word-reset-proof`, `check-word-reset-proof-case` | proof that the compare register's reset changes no output; its case, with the held word's reset dropped too, must fail |
| `check-index-crossing`, `check-index-crossing-case` | unit bench of the index crossing to `clk_fh` over every phase, realignments near a boundary and offsets 0 to 511: every status in order, lags and round trip; its case, the plain toggle, must fail on the order |
| `check-index-crossing-meta`, `check-index-crossing-meta-case` | the same bench with a model of the synchroniser whose first stage takes a change one edge late at random (`tests/unit/duc_sync_bit_meta.sv`), held to the Specification's lag and round-trip bounds; its cases, the plain toggle and three-stage synchronisers, must fail |

Each check has a case that must fail (`*-case` targets). In release 1.5's
release run, `THREADS=8` built both layouts in 39 minutes, the recorded
sign-off of both levels was done 75 minutes after the start and the whole
target, release bars included, took 95 minutes (`runs/release5.rst`). In run
24, the whole target from an empty build took 120 minutes, 62 of them for the
layouts.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `duc_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `model/` | Python reference model (`duc_model.py`, `duc_system.py`) and table functions |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench scenarios and expected DAC streams, generated by `tests/cases/gen_cases.py`, and the failing cases of the project's own checks |
| `tests/unit/` | unit benches of the crossings and a synchroniser model with metastable samples; `unit.mk` runs the index crossing's |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `formal/` | proofs of the output format hold and of the ring word crossing: SymbiYosys tasks, harnesses and make rules |
| `scripts/` | floorplan and clock-tree checks, views and their read-back, scan, four-state, spacing, flat-timing, word-spread, reset-window, integration-figure and spare-table scripts |
| `signoff/` | release configuration of each level with the part it shares (`LEVEL.common.toml`), the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review |
| `runs/` | run table, run records, `signoff.csv`, the clock-tree report and worst paths of the release run (`scripts/worst_paths.py`) |
