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

Release 1.1, the commit that carries this README and whose flow and design
files are those of `e824620`, is **not signed off**. Only the verdict SIGNOFF
PASS of `signoff` counts as signed off. Both levels were built from a clean
checkout to GDS by one `make signoff` and judged by `signoff` and the
project's own checks in run 9 (`runs/release2.rst`). The partition reads
SIGNOFF OPEN on its mutant draw alone, and the top reads SIGNOFF OPEN on its
`levels` check alone, which reads the partition's verdict; every other check
of both levels passes. What still fails stands in `signoff/pending` with its
figure and cause, and is listed below.

## Targets and results

The specification's targets are given against the measured figures in the
following table. Timing is from `signoff` on the extracted layouts, at the
slow corner for setup and at every corner for hold, with 5% derates, and the
top reads the routed partition's views. Run 9 is the release run: `make
signoff THREADS=8` from a clean checkout of `e824620`, run once to its end.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 | +1.485 ns | sign-off, run 9, `e824620` |
| clk_dsp setup, top | WNS >= 0 | +0.252 ns | sign-off, run 9, `e824620` |
| Hold, every corner and mode | WNS >= 0 | +0.121 ns (partition), +0.139 ns (top) | sign-off, run 9, `e824620` |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | sign-off, run 9, `e824620` |
| clk_dsp insertion delay | <= 5.1 ns | 4.431 ns (slow), 1.907 ns (fast) | clock-tree report, run 9, `e824620` |
| clk_dsp skew over every flop of both levels | <= 0.8 ns | 0.604 ns (slow), 0.262 ns (fast) | clock-tree report, run 9, `e824620` |
| Partition clock ports | within 0.25 ns | 0.040 ns (slow), 0.026 ns (fast) | clock-tree report, run 9, `e824620` |
| clk_dsp flops behind a regional gate | >= 90% | 94.9% of 12,503 | clock-tree report, run 9, `e824620` |
| Clock-pin slew | <= 150 ps at typical | partition met; top 103.3 ps, 0 of 1,668 pins over | sign-off, run 9, `e824620` |
| Port register skew | sign-off's bar | 0.039 ns (partition); top 0.245 ns (clk_dsp), 0.075 ns (clk_fh), 0.012 ns (clk_ring) | sign-off, run 9, `e824620` |
| Slew, load, fanout | Liberty and SDC limits | met at both levels; top worst slew 0.409 ns at a frame-buffer data pin (limit 0.595) | sign-off, run 9, `e824620` |
| DAC port buffers | one per port | 132 of 132, in the band below the partitions | sign-off and floorplan check, run 9, `e824620` |
| Partition outline | <= 1,233,000 um2 | 996.96 x 1236.06 um, 1,232,302 um2 | sign-off goals, run 9, `e824620` |
| Top bounding box | <= 10,600,000 um2, ratio about 1.6 | 4098.72 x 2562.84 um, 10,504,364 um2, ratio 1.599 | sign-off goals, run 9, `e824620` |
| Top channels, notch strip, strip under the partitions | <= 40 um | 30.24, 36.96 and 8.40 um | floorplan check, run 9, `e824620` |
| Static IR drop | <= 1.5% per level | 0.14% (partition), 0.24% (top) | sign-off, run 9, `e824620` |
| DRC | clean | clean at both levels | sign-off, run 9, `e824620` |
| LVS | clean | pass at both levels | sign-off, run 9, `e824620` |
| Routing | clean | clean at both levels | sign-off, run 9, `e824620` |
| Antennas | ratio <= 200 | pass at both levels | sign-off, run 9, `e824620` |
| Partition size | estimate of about 17,000 cells, corrected to about 29,000 logic and 33,700 placed | 28,927 logic cells, 33,623 placed | sign-off, run 9, `e824620` |
| Top own logic | estimate of about 12,000 cells, corrected to about 7,000 logic and 10,900 placed | 6,999 logic cells, 12,112 placed | sign-off, run 9, `e824620` |
| Total placed cells | estimate of about 80,000, corrected to about 146,000 | 146,604 (4 x 33,623 + 12,112) | sign-off, run 9, `e824620` |
| DAC samples per cycle | 1.0 | 1.0 | bench workload, run 9, `e824620` |
| Release latency | <= 96 cycles | 39 cycles | bench workload, run 9, `e824620` |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels | sign-off, run 9, `e824620` |
| Mutants | 26 of 30, 14 of 20 control | top pass; **partition 24 of 30** (six survivors argued equivalent) | sign-off, run 9, `e824620` |
| Power, workload | reported | 53.9 mW a partition, 241.1 mW the block | sign-off, run 9, `e824620` |

Open items, each with its figure and cause in `signoff/pending`:

- Partition mutant draw 24 of 30 (at least 85%), every survivor argued
  equivalent in `doc/verification.rst`, section 7; the top's `levels` check
  reads the partition as open for it. The RTL is frozen and no bench run can
  reach a mutant that changes no output at the top's specified clocks.
- The project's clock-tree report misses the SDC's clock-path transition of
  0.2 ns at slow (and 150 ps at typical) at five buffer inputs of the slower
  clocks: 0.205 ns at `clkbuf_leaf_56_clk_fh_regs/A`, whose net crosses the
  lower row of frame buffers, and 0.222 ns at `wire3046/A`, which `clk_ring`
  reaches over 1.3 mm from the channel between partitions 1 and 2. Every
  register clock pin meets its limit (103.3 ps at typical), and the whole
  `clk_dsp` tree meets it at every pin.
- `make signoff` of run 9 ended with `signoff: failed: clock-report`, for the
  item above alone; every other part, the project's own checks and their
  failing cases included, passed. Flat timing across the hierarchy now passes
  in every mode and corner (its 895 warnings came from the check's own loop,
  `runs/run8.rst`).
- The stricter antenna deck (`make antenna-strict`), run on this release's
  top GDS, reports 70 markers (release 1.0: 88). 46 lie inside the
  frame-buffer SRAMs and the partitions (largest ratio 215.1). 24 lie in the
  top's own area near (1955, 1298) um, beside the clock root: cumulative
  Ant.b markers from Metal4 to TopMetal2, six a layer, whose ratio field
  reads 87.7. They were not diagnosed. Sign-off's own antenna check passes.
- `signoff run --release` was not run on this release; with the partition's
  mutants open it fails at both levels, as in release 1.0.
- No limit in the lock was found to misstate the requirements.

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
and on the top's netlist, and the floorplan check's failing case. It took
about 10 minutes on this 15-core machine.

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

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff`
on each with `--record` (`signoff/duc_antenna.toml`, then
`signoff/caracara_duc.toml`), and then the project's own checks, which cover
what `signoff` does not. Every part runs to its end whatever failed before,
and the target fails at the end with the list of failed parts:

| Target | What it checks or builds |
|---|---|
| `clock-report` | clock trees of both levels at slow, typical and fast in both modes: trunk buffers, gates with enable slack, taps, partition ports, arrivals by region, insertion, skew over every clk_dsp flop, gated share and the slew at every tree pin; excerpt in `build/flow/clock_tree_report.txt` |
| `check-floorplan` | outline, partitions, channels and strips, pins by edge, the port-buffer band, scan chains |
| `views` | hand-off views of both levels in `build/views/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) with `build/views/manifest.csv` |
| `check-views` | the top's Liberty view read back against its layout for every port budget at slow and fast, within 50 ps |
| `own-checks` | scan shift through every chain, four-state simulation of the outputs after reset, TopMetal2 wide-line spacing, flat timing across the hierarchy, and the clock-gate check: every bench run with a monitor of the four antenna gates and eight carrier gates, on the RTL and on both netlists of each level |
| `signoff-release-antenna`, `signoff-release-top` | `signoff run --release` on each level, in folders of their own |
| `antenna-strict` | the kit's antenna deck with only diffusion already joined counted as protection, on both levels' GDS, markers counted by owner; fails on a sum over 220 (run once a release, outside `make signoff`) |
| `integration-figures` | the generated tables of the integration notes from a routed build |

Each check has a case that must fail (`*-case` targets). The release run
took 92 minutes with `THREADS=8` (`runs/release2.rst`).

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
| `scripts/` | floorplan and clock-tree checks, views and their read-back, scan, four-state, spacing, flat-timing and integration-figure scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review |
| `runs/` | run table, run records, `signoff.csv`, the clock-tree report and worst paths of the release run (`scripts/worst_paths.py`) |
