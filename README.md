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

Release 1.2, the commit that carries this README and whose flow and design
files are those of `646b258`, is **not signed off**. Only the verdict SIGNOFF
PASS of `signoff` counts as signed off. Both levels were built from a clean
checkout to GDS by one `make signoff` and judged by `signoff` and the
project's own checks in run 11 (`runs/release3.rst`). The partition reads
SIGNOFF OPEN on its mutant draw alone, and the top reads SIGNOFF OPEN on its
`levels` check alone, which reads the partition's verdict; every other check
of both levels passes. `signoff run --release` therefore fails at both
levels. What still fails stands in `signoff/pending` with its figure and
cause, and is listed below.

## Targets and results

The specification's targets are given against the measured figures in the
following table. Timing is from `signoff` on the extracted layouts, at the
slow corner for setup and at every corner for hold, with 5% derates, and the
top reads the routed partition's views. Run 11 is the release run: `make
signoff THREADS=8` from a clean checkout of `646b258`, run once to its end.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 | +1.478 ns | sign-off, run 11, `646b258` |
| clk_dsp setup, top | WNS >= 0 | +0.339 ns | sign-off, run 11, `646b258` |
| Hold, every corner and mode | WNS >= 0 | +0.137 ns (partition), +0.098 ns (top) | sign-off, run 11, `646b258` |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | sign-off, run 11, `646b258` |
| clk_dsp insertion delay | <= 5.1 ns | 4.447 ns (slow), 1.913 ns (fast) | clock-tree report, run 11, `646b258` |
| clk_dsp skew over every flop of both levels | <= 0.8 ns | 0.589 ns (slow), 0.256 ns (fast) | clock-tree report, run 11, `646b258` |
| Partition clock ports | within 0.25 ns | 0.038 ns (slow), 0.015 ns (fast) | clock-tree report, run 11, `646b258` |
| clk_dsp flops behind a regional gate | >= 90% | 94.9% of 12,503 | clock-tree report, run 11, `646b258` |
| Clock-path transition at every tree pin | SDC's 0.2 ns at slow, 150 ps at typical | met at every pin of both levels; worst top buffer input 0.161 ns (clk_dsp), 0.154 ns (clk_fh), 0.081 ns (clk_ring) at slow | clock-tree report, run 11, `646b258` |
| Clock-pin slew | <= 150 ps at typical | met at both levels; top 33.8 ps, 0 of 1,668 pins over | sign-off, run 11, `646b258` |
| Port register skew | sign-off's bar | 0.046 ns (partition); top 0.263 ns (clk_dsp), 0.344 ns (clk_fh), 0.014 ns (clk_ring) | sign-off, run 11, `646b258` |
| Slew, load, fanout | Liberty and SDC limits | met at both levels; top worst slew 0.364 ns at a frame-buffer address pin (limit 0.595) | sign-off, run 11, `646b258` |
| DAC port buffers | one per port | 132 of 132, in the band below the partitions | sign-off and floorplan check, run 11, `646b258` |
| Partition outline | <= 1,233,000 um2 | 996.96 x 1236.06 um, 1,232,302 um2 | sign-off goals, run 11, `646b258` |
| Top bounding box | <= 10,600,000 um2, ratio about 1.6 | 4098.72 x 2562.84 um, 10,504,364 um2, ratio 1.599 | sign-off goals, run 11, `646b258` |
| Top channels, notch strip, strip under the partitions | <= 40 um | 30.24, 36.96 and 8.40 um | floorplan check, run 11, `646b258` |
| Static IR drop | <= 1.5% per level | 0.14% (partition), 0.26% (top) | sign-off, run 11, `646b258` |
| DRC | clean | clean at both levels | sign-off, run 11, `646b258` |
| LVS | clean | pass at both levels | sign-off, run 11, `646b258` |
| Routing | clean | clean at both levels | sign-off, run 11, `646b258` |
| Antennas | ratio <= 200 | pass at both levels; the stricter deck finds no marker in either GDS | sign-off and `make antenna-strict`, run 11, `646b258` |
| Partition size | estimate of about 17,000 cells, corrected to about 29,000 logic and 33,700 placed | 28,927 logic cells, 33,724 placed | sign-off, run 11, `646b258` |
| Top own logic | estimate of about 12,000 cells, corrected to about 7,000 logic and 10,900 placed | 6,999 logic cells, 12,513 placed | sign-off, run 11, `646b258` |
| Total placed cells | estimate of about 80,000, corrected to about 146,000 | 147,409 (4 x 33,724 + 12,513) | sign-off, run 11, `646b258` |
| DAC samples per cycle | 1.0 | 1.0 | bench workload, run 11, `646b258` |
| Release latency | <= 96 cycles | 39 cycles | bench workload, run 11, `646b258` |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels | sign-off, run 11, `646b258` |
| Clock gates | each gate as the Specification, section 3.4, gives it | all 12 gates pass in all 11 runs on the RTL and on both netlists of each level; the case with carrier 1 held open fails | clock-gate check, run 11, `646b258` |
| Mutants | 26 of 30, 14 of 20 control | top pass; **partition 24 of 30** (six survivors change no port) | sign-off, run 11, `646b258` |
| Power, workload | reported | 53.9 mW a partition, 241.4 mW the block | sign-off, run 11, `646b258` |

Open items, each with its figure and cause in `signoff/pending`:

- Partition mutant draw 24 of 30 (at least 85%). Each of the six survivors
  was written into a copy of the RTL and compared with the RTL at every
  output port in every cycle of every run, and none changes a port
  (`doc/verification.rst`, section 7). The carrier gate's inverted test
  enable is a power fault that the clock-gate check now catches, but the
  sign-off bench sees only the ports. The RTL is frozen. The top's `levels`
  check is open for it.
- `signoff run --release` fails at both levels for the same item, so `make
  signoff` of run 11 ended with `signoff: failed: signoff-release-antenna
  signoff-release-top`; every other part, the project's own checks and their
  failing cases included, passed.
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
took 113 minutes with `THREADS=8` (`runs/release3.rst`).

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
