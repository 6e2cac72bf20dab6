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

Release 1.4 is in progress. It is a full-layer revision of both levels that
aims to bring the block's workload power 12% under release 1.3's, with every
target held. Its first step is in the sources: the output format register that
release 1.3 added by a functional ECO (Specification, section 4.7) is now part
of the RTL, model, testbench and cases, so each partition's ring node holds
`OUTPUT_FORMAT` at 0x03, which selects offset binary and the I/Q lane swap of
its antenna's DAC bus. The format registers are synthesised, scanned and
placed with the rest of the partition, so the ten registers that release 1.3
left off the scan chains are on them. The power recovery follows. Release 1.4
has no results yet and is **not signed off**. Commit `085ff94`
builds release 1.3 and runs its sign-off, and its README gives release 1.3's
figures.

## Targets and results

The specification's targets are given against release 1.3's figures in the
following table. Every figure is from run 13, release 1.3's release run
(`make signoff THREADS=8` from a clean checkout of `325359b`, run once to its
end), in which the partition carried the format change as an ECO on release
1.2's layout (`runs/eco.rst`). Timing is from `signoff` on the extracted
layouts, at the slow corner for setup and at every corner for hold, with 5%
derates. Release 1.4's configurations (`signoff/duc_antenna.toml`,
`signoff/caracara_duc.toml`) add two goals to the locked limits: a workload
power of at most 47.6 mW for a partition and 213 mW for the block, in which
the top counts each partition at its own run's figure, and a release latency
of exactly 39 cycles.

| Target | Limit | Release 1.3 (run 13, `325359b`) | From |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 | +1.328 ns, a reset recovery path (release 1.2: +1.478 ns) | sign-off |
| clk_dsp setup, top | WNS >= 0 | +0.339 ns (release 1.2: +0.339 ns) | sign-off |
| Hold, every corner and mode | WNS >= 0 | +0.127 ns (partition), +0.098 ns (top) | sign-off |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | sign-off |
| Format crossing | listed scheme and structure | two synchronisers, listed with their reason; crossings pass at both levels | sign-off |
| Held pair never half of two writes (review item E1) | proof | k-induction proof passes, its case fails | `check-format-proof` |
| Partition netlist against its RTL (E2) | equivalent | 3,153 registers and 42 outputs proved | sign-off `equiv` |
| `dacN_data` in every cycle (E3) | as the Interface, section 5 | every run passes at both levels, RTL and gate netlist | sign-off bench and gatesim |
| Release latency (E4) | exactly 39 cycles | 39 cycles | bench workload |
| Clock tree | the specification's targets | every target met at both levels: clk_dsp skew 0.589 ns (slow) and 0.256 ns (fast) over every flop, insertion 4.447 ns, partition ports within 0.038 ns, 94.9% of 12,535 flops gated; clock-path slew within 0.2 ns at every tree pin | clock-tree report |
| Clock-pin slew | <= 150 ps at typical | 36.1 ps (partition), 33.8 ps (top) | sign-off |
| Port register skew | sign-off's bar | 0.046 ns (partition), 0.344 ns (top, clk_fh) | sign-off |
| Slew, load, fanout | Liberty and SDC limits | met at both levels | sign-off |
| Partition outline | <= 1,233,000 um2 | 996.96 x 1236.06 um, 1,232,302 um2 | sign-off goals |
| Top bounding box | <= 10,600,000 um2, ratio about 1.6 | 4098.72 x 2562.84 um, 10,504,364 um2 | sign-off goals |
| Static IR drop | <= 1.5% per level | 0.14% (partition), 0.26% (top) | sign-off |
| DRC, LVS, routing, antennas | clean | clean at both levels | sign-off |
| Partition size | about 29,000 logic and 33,700 placed | 28,779 logic cells, 33,855 placed | sign-off |
| Total placed cells | about 146,000 | 147,933 (4 x 33,855 + 12,513) | sign-off |
| DAC samples per cycle | 1.0 | 1.0 | bench workload |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels, 12 runs | sign-off |
| Mutants | 26 of 30, 14 of 20 control | top 26 of 30; **partition 24 of 30** (the six survivors of release 1.2) | sign-off |
| Power, workload | release 1.4: <= 47.6 mW a partition, <= 213 mW the block | 54.1 mW a partition, 242.1 mW the block | sign-off |

Two items stand in `signoff/pending` with their figures and causes. Both
come from release 1.2 and stayed open in release 1.3:

- The partition's mutant draw, 24 of 30 (at least 85%). None of its six
  survivors changes an output port (`doc/verification.rst`, section 7).
- The top's `levels` check, which reads OPEN for the partition's draw.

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
bench run, `format_all`, is one of the twelve runs of both levels. In release
1.3, whose ECO lane also ran the patched bench, CI took about 10 minutes on
this 15-core machine.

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
`signoff/caracara_duc.toml`), and the top's release bar. The checks lane runs
the project's own checks, which cover what `signoff` does not, the format
proof and the partition's release bar. Every part runs to its end whatever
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

Each check has a case that must fail (`*-case` targets). Release 1.3's
release run took 117 minutes with `THREADS=8` (`runs/eco.rst`).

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
