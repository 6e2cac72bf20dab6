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

Release 1.0, the commit that carries this README and whose flow and design
files are those of `ef1598a`, is **not signed off**. Only the verdict SIGNOFF PASS of `signoff`
counts as signed off, and neither level has it. Both levels were built from
a clean checkout to GDS by one flow and judged by `signoff` and the project's
own checks in run 7 (`runs/release.rst`). What still fails stands in
`signoff/pending` with its figure and cause, and is listed below.

## Targets and results

The specification's targets are given against the measured figures in the
following table. Timing is from `signoff` on the extracted layouts, at the
slow corner for setup and at every corner for hold, with 5% derates, and the
top reads the routed partition's views. Run 7 is the release run: `make
signoff THREADS=8` from a clean checkout, whose top part was run again from
the clock tree once a withdrawn change had been reverted (`runs/release.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 | +1.485 ns | sign-off, run 7, `ef1598a` |
| clk_dsp setup, top | WNS >= 0 | +0.414 ns | sign-off, run 7, `ef1598a` |
| Hold, every corner and mode | WNS >= 0 | +0.121 ns (partition), +0.064 ns (top) | sign-off, run 7, `ef1598a` |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | sign-off, run 7, `ef1598a` |
| clk_dsp insertion delay | <= 5.1 ns | 4.466 ns (slow), 2.001 ns (fast) | clock-tree report, run 7, `ef1598a` |
| clk_dsp skew over every flop of both levels | <= 0.8 ns | 0.609 ns (slow), 0.287 ns (fast) | clock-tree report, run 7, `ef1598a` |
| Partition clock ports | within 0.25 ns | 0.058 ns (slow), 0.023 ns (fast) | clock-tree report, run 7, `ef1598a` |
| clk_dsp flops behind a regional gate | >= 90% | 94.9% of 12,503 | clock-tree report, run 7, `ef1598a` |
| Clock-pin slew | <= 150 ps at typical | partition met; **top 269.93 ps at 47 pins** | sign-off, run 7, `ef1598a` |
| Port register skew | sign-off's bar | 0.039 ns (partition), 0.217 ns (top) | sign-off, run 7, `ef1598a` |
| Slew, load, fanout | Liberty and SDC limits | partition met; **top: frame buffer 1 read enable 0.613 ns (limit 0.595)** | sign-off, run 7, `ef1598a` |
| DAC port buffers | one per port | 132 of 132, in the band below the partitions | sign-off and floorplan check, run 7, `ef1598a` |
| Partition outline | <= 1,233,000 um2 | 996.96 x 1236.06 um, 1,232,302 um2 | sign-off goals, run 7, `ef1598a` |
| Top bounding box | <= 10,600,000 um2, ratio about 1.6 | 4098.72 x 2562.84 um, 10,504,364 um2, ratio 1.599 | sign-off goals, run 7, `ef1598a` |
| Top channels, notch strip, strip under the partitions | <= 40 um | 30.24, 37.38 and 7.98 um | floorplan check, run 7, `ef1598a` |
| Static IR drop | <= 1.5% per level | 0.14% (partition), 0.24% (top) | sign-off, run 7, `ef1598a` |
| DRC | clean | partition clean; **top 116 markers of NW.b1 beside frame buffers 1 and 3** | sign-off, run 7, `ef1598a` |
| LVS | clean | pass at both levels | sign-off, run 7, `ef1598a` |
| Routing | clean | partition clean; **top 4 markers, band rail against the partitions' abstract obstruction** | sign-off, run 7, `ef1598a` |
| Antennas | ratio <= 200 | pass at both levels | sign-off, run 7, `ef1598a` |
| Partition size | estimate of about 17,000 cells, corrected to about 29,000 logic and 33,700 placed | 28,927 logic cells, 33,623 placed | sign-off, run 7, `ef1598a` |
| Top own logic | estimate of about 12,000 cells, corrected to about 7,000 logic and 10,900 placed | 6,999 logic cells, 11,821 placed | sign-off, run 7, `ef1598a` |
| Total placed cells | estimate of about 80,000, corrected to about 146,000 | 146,313 (4 x 33,623 + 11,821) | sign-off, run 7, `ef1598a` |
| DAC samples per cycle | 1.0 | 1.0 | bench workload, run 7, `ef1598a` |
| Release latency | <= 96 cycles | 39 cycles | bench workload, run 7, `ef1598a` |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels | sign-off, run 7, `ef1598a` |
| Mutants | 26 of 30, 14 of 20 control | top pass; **partition 24 of 30** (six survivors argued equivalent) | sign-off, run 7, `ef1598a` |
| Power, workload | reported | 53.9 mW a partition, 240.9 mW the block | sign-off, run 7, `ef1598a` |

Open items, each with its figure and cause in `signoff/pending`:

- Top DRC, NW.b1 (116 markers at x = 1062.88 um, beside the frame buffers):
  the fill now goes into every placement blockage, the frame buffers'
  keep-outs included, so fill cells stand too close to the macros' wells.
  Removing only the band's blockages before the fill is the fix; it was found
  after the release run and is not built.
- Top routing, 4 shorts: the band row's upper followpin reaches the
  partitions' abstract Metal1 obstruction, which stands 0.36 um proud of the
  partition edge. The real layouts are 0.2 um apart.
- Top clock-pin slew at typical (269.93 ps at 47 pins) and the clock-tree
  report's slew limits: leaf buffers legalized out of the dense band between
  the frame buffers drive sinks about 270 um away.
- Top load slew at frame buffer 1's read enable (0.613 ns against 0.595 ns).
- Partition mutant draw 24 of 30 (at least 85%), every survivor argued
  equivalent in `doc/verification.rst`, section 7; the top's `levels` check
  reads the partition as open for it.
- Flat timing meets every mode and corner (clk_dsp setup +0.661 ns, hold
  +0.057 ns) but fails on its own rule that no warning may stand: 911
  "object 'NULL' not found" warnings when reading the top's netlist and SPEF,
  not diagnosed.
- The stricter antenna deck, run once on the top's GDS, reports 88 markers,
  all inside the frame-buffer SRAMs and the partitions (largest 247.4 inside
  frame buffer 2), none on the top's own nets.
- `signoff run --release` fails at both levels, as it must with these items
  open (partition: mutants; top: routing, drc, clocks, electrical, levels).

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
| `own-checks` | scan shift through every chain, four-state simulation of the outputs after reset, TopMetal2 wide-line spacing, flat timing across the hierarchy |
| `antenna-strict` | the kit's antenna deck counting only diodes, on the top's GDS (run once a release) |
| `integration-figures` | the generated tables of the integration notes from a routed build |

Each check has a case that must fail (`*-case` targets). The release run
took about 95 minutes with `THREADS=8` (`runs/release.rst`).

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
| `runs/` | run table, run records, `signoff.csv`, the clock-tree report and worst paths of the release run |
