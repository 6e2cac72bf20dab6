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
north-west quadrant, and the four partition abstracts along the south
edge](doc/images/caracara_duc_final.png)

The design is **not signed off**. Both levels are built from their sources to
GDS by one flow (run 5, `make signoff` from a clean checkout of `89eac17`, the
RTL freeze) and judged by `signoff`. Every miss stands in `signoff/pending`
with its figure and cause, and the run records are in `runs/`.

## Targets and results

The specification's targets are given against the measured figures in the
following table. Timing is from `signoff` on the extracted layouts, at the
slow corner for setup and at every corner for hold, with 5% derates. The top
reads the routed partition's views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 | +1.373 ns | sign-off, run 5, `89eac17` |
| clk_dsp setup, top | WNS >= 0 | **-1.019 ns**, 10 endpoints (long top nets) | sign-off, run 5, `89eac17` |
| clk_fh and clk_ring setup, top | WNS >= 0 | +8.0 ns, +19.4 ns (flow, extracted) | run 5, `89eac17` |
| Hold, every corner | WNS >= 0 | +0.074 ns (partition), **-0.007 ns** (top, one scan path) | sign-off, run 5, `89eac17` |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | sign-off, run 5, `89eac17` |
| clk_dsp insertion delay | <= 5.1 ns | 4.250 ns (slow) | clock-tree report, run 5, `89eac17` |
| clk_dsp skew across partitions and top | <= 0.8 ns | **0.904 ns** (slow) | clock-tree report, run 5, `89eac17` |
| Partition clock ports | within 0.25 ns | 0.075 ns (slow) | clock-tree report, run 5, `89eac17` |
| clk_dsp flops behind a regional gate | >= 90% | 95.7% | clock-tree report, run 5, `89eac17` |
| Partition utilization | 52% at RTL freeze | 52% at the floorplan, 60.4% routed | run 5, `89eac17` |
| Top channels and notch strip | <= 40 um | 30.24 um, 37.80 um | run 5, `89eac17` |
| Bounding box ratio | about 1.6 | 1.599 (4098.72 x 2562.84 um) | run 5, `89eac17` |
| Static IR drop | <= 1.5% per level | 0.14% (partition), 0.20% (top) | sign-off, run 5, `89eac17` |
| DRC and LVS | clean | partition 0 markers, LVS pass; top 0 markers, LVS pass | sign-off, run 5, `89eac17` |
| Partition size | estimate of about 17,000 cells, corrected to about 29,000 logic and 33,700 placed | 28,927 logic cells, 33,682 placed | run 5, `89eac17` |
| Top own logic | estimate of about 12,000 cells, corrected to about 7,000 logic and 10,900 placed | 7,001 logic cells, 10,888 placed | run 5, `89eac17` |
| Total placed cells | estimate of about 80,000, corrected to about 146,000 | 145,616 (4 x 33,682 + 10,888; 122,709 logic cells) | run 5, `89eac17` |
| DAC samples per cycle | 1.0 | 1.0 | bench workload, `89eac17` |
| Release latency | <= 96 cycles | 38 cycles | bench workload, `89eac17` |
| Bench | every run passes | 11 of 11 | sign-off, run 5, `89eac17` |
| Coverage | 90% lines and branches | pass | sign-off, run 5, `89eac17` |
| Mutants | 26 of 30, 14 of 20 control | top: pass; partition draw: **24 of 30** | sign-off, run 5, `89eac17` |
| Gate simulation | every run from every start | pass at both levels | sign-off, run 5, `89eac17` |

The RTL is frozen at commit `89eac17`. Later RTL changes need a reason from a
report, a review or a failing test. At that commit the partition measures
996.96 x 1236.06 um at 52% utilization (539,797 um2 of cells routed and
192,533 um2 of SRAM), and the top's bounding box 4098.72 x 2562.84 um, an L of
7.88 mm2 (210,538 um2 of its own cells and 602,600 um2 of frame-buffer SRAM).

The size miss is explained in `runs/trial_synthesis.rst`: every allowed HB1
length gives more than the planned cells, so the shortest (11 taps) was
chosen. Run 5 and the RTL freeze, with the measured areas and the outline
that 52% partition utilization gives, are recorded in `runs/run5.rst`.

## Building and testing

The project needs these tools on the machine: the installed `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout, GNU make and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. Only `signoff`'s
verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the bench, coverage and mutants of both levels
(`signoff run ... --only lock,design,bench,coverage,mutants`), the partition's
flow through placement with its checks (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies, then
`scripts/check_floorplan.tcl`), `signoff run --early` on the placed partition
and on the top's netlist, and the floorplan check's failing case. It took
about 10 minutes on this 15-core machine at commit `95d9629`.

Flow targets, each stage with a checkpoint and redone only when the content
of its inputs changes: `make antenna-STAGE` and `make top-STAGE` with STAGE one
of `synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`,
`global-route`, `route`, `final`, `gds`, `image` and `final-image`, and
`make antenna-abstract` for the partition's views (LEF, and Liberty at the
slow, typical and fast corners, each written in a session of its own). Results
go to `build/flow/LEVEL/`: `1_synth.v`, one database a stage up to
`9_final.odb`, and `9_final.v`, `9_final.spef`, `9_final.def` and
`9_final.gds`; the SDC of each level is `constraints/LEVEL.sdc`, whose mode
(`func` or `shift`) follows `SIGNOFF_MODE`.

`make signoff` rebuilds both levels from the sources to GDS and runs
`signoff` on each (`signoff/duc_antenna.toml`, then
`signoff/caracara_duc.toml`), then the project's own checks, which cover what
`signoff` does not: the clock-tree report (`scripts/clock_tree_report.tcl`:
trunk, regional gates, arrivals, insertion, skew, port matching, gate enable
slack and gated share), the floorplan check, a scan shift simulation through
every chain, a four-state simulation of the outputs after reset, the
TopMetal2 wide-line spacing rule and flat timing across the hierarchy
(`scripts/checks.mk`), each with a case that must fail. It takes about 80
minutes with `THREADS=12`.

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
| `scripts/` | table generator, floorplan and clock-tree checks, scan, four-state, spacing and flat-timing scripts |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review |
| `runs/` | run table and run records |
