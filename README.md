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

Release 1.4 is a full-layer revision of both levels. The output format
register that release 1.3 added by a functional ECO (Specification, section
4.7) is part of the RTL, model, testbench and cases, so each partition's ring
node holds `OUTPUT_FORMAT` at 0x03, and the format registers are scanned and
placed with the rest. The clock trees of both levels were rebuilt for power
and the partition's placement leaves out gain buffering, which brings the
block's workload power from 242.1 to 169.1 mW, 30% lower, with every
target of release 1.3 met (`runs/release4.rst`). Two figures that the chip
sees change, and the integration notes give both as interface changes of
release 1.4: the mean `clk_dsp` arrival at the registers is 0.355 ns earlier
at slow and 0.201 ns at fast (section 2), and the partition's core, sized from
the folded netlist, is one site (0.48 um) narrower, so the block is 1.92 um
narrower (section 1). A build with release 1.3's core (run 18) missed the
clock skew target and was not taken.
Release 1.4 is **not signed off**: only the verdict SIGNOFF PASS of `signoff`
counts, and both levels read SIGNOFF OPEN for the partition's mutant draw
(run 17). What still fails stands in `signoff/pending` with its figure and
cause, and is listed below. Commit `085ff94` builds release 1.3 and runs its
sign-off, and its README gives release 1.3's figures.

## Targets and results

The specification's targets are given against the figures of run 17 in the
following table, with release 1.3's (run 13, `325359b`) beside them. Run 17
is the release run: `make signoff THREADS=8` from a clean checkout of
`333ced3`, run once to its end apart from its last part, the top's release
bar, which was stopped and then run by itself on the same build. Timing is from `signoff` on the extracted
layouts, at the slow corner for setup and at every corner for hold, with 5%
derates. Power is sign-off's workload figure at the typical corner; the top's
counts each partition at its own run's figure, so it is the block's.

| Target | Limit | Release 1.4 (run 17, `333ced3`) | Release 1.3 (run 13) | From |
|---|---|---|---|---|
| Power, workload, partition | <= 47.6 mW (goal) | 37.8 mW: clock tree 5.7, registers 19.6, logic 12.1, memories 0.5 | 54.1 mW | sign-off `power` |
| Power, workload, block | <= 213 mW (goal) | 169.1 mW: 4 partitions and the top's own 18.0 (clock tree 5.9, registers 6.3, logic 1.0, frame buffers 4.8) | 242.1 mW | sign-off `power` |
| clk_dsp setup, partition | WNS >= 0 | +0.484 ns | +1.328 ns | sign-off |
| clk_dsp setup, top | WNS >= 0 | +0.481 ns, the frame buffer read into the reader | +0.339 ns | sign-off |
| Hold, every corner and mode | WNS >= 0 | +0.123 ns (partition), +0.113 ns (top) | +0.127, +0.098 ns | sign-off |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | pass | sign-off |
| Clock tree | the specification's targets | every target met at both levels: insertion 3.955 ns, clk_dsp skew 0.430 ns (slow) and 0.216 ns (fast) over every flop, partition ports within 0.057 ns, 94.9% of 12,535 flops gated; clock-path slew within 0.2 ns at every tree pin (worst 0.178 ns at slow) | insertion 4.447 ns, skew 0.589 and 0.256 ns | clock-tree report |
| Partition register skew | <= 0.3 ns (plan) | 0.219 ns at slow | 0.092 ns | clock-tree report |
| Clock-pin slew | <= 150 ps at typical | 104.3 ps (partition), 113.0 ps (top) | 36.1, 33.8 ps | sign-off |
| Tree cells, clk_dsp | counted by type | partition 589 cells: 16 `buf_16`, 56 `buf_8`, 49 `buf_4`, 389 `buf_2`, 77 `buf_1`, 2 gates, no dummy loads; top 750 cells: 40 `buf_16`, 63 `buf_8`, 58 `buf_4`, 153 `buf_2`, 432 `buf_1`, 4 gates, no delay gates or dummy loads | partition 816 with 170 dummy loads; top 847 with 98 delay gates and 134 dummy loads | clock-tree report, section 8 |
| Mean clk_dsp arrival at the registers | release 1.3's within 0.1 ns, or published | 3.588 ns (slow) and 1.500 ns (fast), published as an interface change | 3.943, 1.701 ns | integration figures |
| Port register skew | sign-off's bar | 0.117 ns (partition), 0.317 ns (top) | 0.046, 0.344 ns | sign-off |
| Slew, load, fanout | Liberty and SDC limits | met at both levels | met | sign-off |
| Partition outline | <= 1,233,000 um2 | 996.48 x 1236.06 um, 1,231,709 um2, one site narrower (see below) | 996.96 x 1236.06 um | sign-off goals |
| Top bounding box | <= 10,600,000 um2, ratio about 1.6 | 4096.80 x 2562.84 um, 10,499,443 um2 | 4098.72 x 2562.84 um | sign-off goals |
| Static IR drop | <= 1.5% per level | 0.09% (partition), 0.25% (top) | 0.14%, 0.26% | sign-off |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean | sign-off |
| Stricter antenna deck | ratio up to 220 | 0 markers on both levels | 0 markers | `make antenna-strict` |
| Partition size | about 29,000 logic and 33,700 placed | 28,779 logic cells, 33,193 placed, 471,437 um2 of cells | 28,779, 33,855 | sign-off |
| Total placed cells | about 146,000 | 145,037 (4 x 33,193 + 12,265) | 147,933 | sign-off |
| Release latency | exactly 39 cycles (goal) | 39 cycles | 39 | bench workload |
| DAC samples per cycle | 1.0 | 1.0 | 1.0 | bench workload |
| Held format pair (review item E1) | proof | k-induction proof passes on the RTL, its case fails | the same on the patched copy | `check-format-proof` |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels, 12 runs | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 control | top 26 of 30; **partition 24 of 30 (the six survivors of release 1.2)** | 26 of 30; 24 of 30 | sign-off |

Two items stand in `signoff/pending` with their figures and causes, both from
release 1.2:

- The partition's mutant draw, 24 of 30 (at least 85%). None of its six
  survivors changes an output port, and sign-off's own proofs of the
  survivors end at the prover's frame limit or show a difference only with
  the partition's inputs unconstrained (`doc/verification.rst`, section 7).
- The top's `levels` check, which reads OPEN for the partition's draw.

`signoff run --release` therefore fails on both levels: the partition for its
mutant draw, the top for `levels`. The plan's aim of the same outline is not
met: run 18 kept release 1.3's core (`973663d`) and its clock-tree report
read 0.850 ns of `clk_dsp` skew at slow against 0.8 ns, because four split
buffers in series on one leaf of the top's scheduler registers made them late
after routing. That build was stopped, the core change reverted (`62dd263`),
and the fix, sizing the top's leaf splits before they are chained, is not
built. No limit in the lock was found to misstate the requirements.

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
and on the top's netlist, the floorplan check's failing case, and the proof
of the held format pair with its failing case (`make ci-proof`). The format's
bench run, `format_all`, is one of the twelve runs of both levels. A rehearsal
of CI from a clean clone of `973663d`, whose code equals the release's apart
from the partition's core size, took 10 minutes on this 15-core machine with
a release build running beside it.

Flow targets, each stage with a checkpoint and redone only when the content
of its inputs changes: `make antenna-STAGE` and `make top-STAGE` with STAGE one
of `synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`,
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
the format proof. Every part runs to its end whatever
failed before, and the target fails at the end with the list of failed parts
(lane logs in `build/signoff-runs/*.lane.log`, and `make signoff-summary`
prints the list again from a finished run):

| Target | What it checks or builds |
|---|---|
| `clock-report` | clock trees of both levels at slow, typical and fast in both modes: trunk buffers, gates with enable slack, taps, partition ports, arrivals by region, insertion, skew over every clk_dsp flop, gated share and the slew at every tree pin; excerpt in `build/flow/clock_tree_report.txt` |
| `check-floorplan` | outline, partitions, channels and strips, pins by edge, the port-buffer band, scan chains |
| `views` | hand-off views of both levels in `build/views/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) with `build/views/manifest.csv` |
| `check-views` | the top's Liberty view read back against its layout for every port budget at slow and fast, within 50 ps |
| `own-checks` | scan shift through every chain, four-state simulation of the outputs after reset, TopMetal2 wide-line spacing, flat timing across the hierarchy, and the clock-gate check: every bench run with a monitor of the four antenna gates and eight carrier gates, on the RTL and on both netlists of each level |
| `signoff-antenna`, `signoff-top` | `signoff run --record` on each level, the top on the partition's run |
| `signoff-release-antenna`, `signoff-release-top` | `signoff run --release` on each level, in folders of their own |
| `antenna-strict` | the kit's antenna deck with only diffusion already joined counted as protection, on both levels' GDS, markers counted by owner; fails on a sum over 220 (run once a release, outside `make signoff`) |
| `integration-figures` | the generated tables of the integration notes from a routed build |
| `check-format-proof`, `check-format-proof-case` | k-induction proof on the RTL that the held format pair is never half of two writes (review item E1), with its covers; its case, a copy whose load drops the settled term, must fail on a half pair |

Each check has a case that must fail (`*-case` targets). Release 1.4's
release run took 88 minutes with `THREADS=8` up to its top's release bar,
which took 14 more (`runs/release4.rst`).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `duc_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `model/` | Python reference model (`duc_model.py`, `duc_system.py`) and table functions |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench scenarios and expected DAC streams, generated by `tests/cases/gen_cases.py`, and the failing cases of the project's own checks |
| `tests/unit/` | unit bench of the crossings |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `formal/` | proof of the output format hold: SymbiYosys tasks, harness and make rules |
| `scripts/` | floorplan and clock-tree checks, views and their read-back, scan, four-state, spacing, flat-timing and integration-figure scripts |
| `signoff/` | release configuration of each level with the part it shares (`LEVEL.common.toml`), the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review |
| `runs/` | run table, run records, `signoff.csv`, the clock-tree report and worst paths of the release run (`scripts/worst_paths.py`) |
