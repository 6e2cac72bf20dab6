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

Release 1.3, the commit that carries this README and whose flow and design
files are those of `325359b` apart from the summary step of `make signoff`,
is release 1.2 with the output format ECO (Specification, section 4.7): each partition's ring node
holds `OUTPUT_FORMAT` at 0x03, which selects offset binary and the I/Q lane
swap of its antenna's DAC bus. The change is a patch (`eco/output_format.patch`)
that make applies to a copy of the RTL, model, testbench and cases, and a
scripted ECO stage on release 1.2's routed partition (`flow/eco.tcl`). The top's
netlist and layout are release 1.2's, with the ECO partition's views and GDS.
Release 1.2's files are unchanged, and `make signoff` still builds and signs
it off. Release 1.3 is **not signed off**: only the verdict SIGNOFF PASS of
`signoff` counts, and both levels read SIGNOFF OPEN (run 13,
`runs/eco.rst`). What still fails stands in `signoff/pending` with its figure
and cause, and is listed below.

![The ECO partition: cells added by the ECO in red, by the ring node on the
west side and by the output stage](doc/images/duc_antenna_eco.png)

## Targets and results

The specification's targets are given against the figures of the ECO's
sign-off in the following table (`signoff/duc_antenna_eco.toml` and
`signoff/caracara_duc_eco.toml`). Timing is from `signoff` on the extracted
layouts, at the slow corner for setup and at every corner for hold, with 5%
derates, and the top reads the ECO partition's views. Run 13 is the release
run: `make signoff THREADS=8` from a clean checkout of `325359b`, run
once to its end. Release 1.2's own figures, which the same run reproduced,
are in `runs/release3.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 | +1.328 ns, a reset recovery path (release 1.2: +1.478 ns) | ECO sign-off, run 13, `325359b` |
| clk_dsp setup, top | WNS >= 0 | +0.339 ns (release 1.2: +0.339 ns) | ECO sign-off, run 13, `325359b` |
| Hold, every corner and mode | WNS >= 0 | +0.127 ns (partition), +0.098 ns (top) | ECO sign-off, run 13, `325359b` |
| Constraints (sdc, constrained, exceptions) | pass | pass at both levels | ECO sign-off, run 13, `325359b` |
| Format crossing | listed scheme and structure | two synchronisers, listed with their reason; crossings pass at both levels | ECO sign-off, run 13, `325359b` |
| Held pair never half of two writes (review item E1) | proof | k-induction proof passes, its case fails | `check-format-proof`, run 13, `325359b` |
| ECO netlist against the patched RTL (E2) | equivalent | 3,153 registers and 42 outputs proved at the partition | ECO sign-off `equiv`, run 13, `325359b` |
| `dacN_data` in every cycle (E3) | as the Interface, section 5 | every run passes at both levels, RTL and gate netlist | ECO sign-off bench and gatesim, run 13, `325359b` |
| Release latency (E4) | 39 cycles, unchanged | 39 cycles | ECO goals, run 13, `325359b` |
| ECO cells added, moved, resized | own goals: at most 160, 0, 0 | 147 added (16 removed), 0 moved, 0 resized | ECO goals, run 13, `325359b` |
| ECO nets rerouted | own goal: at most 600 | 358 (partition) | ECO goals, run 13, `325359b` |
| Top layout unchanged | netlist, placement, pins, outline, wiring | database equal to release 1.2's byte for byte, own GDS shapes equal | `check-eco-top` (stands in for `frozen`), run 13, `325359b` |
| Clock tree | release 1.2's targets | every target met at both levels: clk_dsp skew 0.589 ns (slow) and 0.256 ns (fast) over every flop, insertion 4.447 ns, partition ports within 0.038 ns, 94.9% of 12,535 flops gated; clock-path slew within 0.2 ns at every tree pin | `clock-report-eco`, run 13, `325359b` |
| Clock-pin slew | <= 150 ps at typical | 36.1 ps (partition), 33.8 ps (top) | ECO sign-off, run 13, `325359b` |
| Port register skew | sign-off's bar | 0.046 ns (partition), 0.344 ns (top, clk_fh) | ECO sign-off, run 13, `325359b` |
| Slew, load, fanout | Liberty and SDC limits | met at both levels | ECO sign-off, run 13, `325359b` |
| Partition outline | <= 1,233,000 um2 | 996.96 x 1236.06 um, 1,232,302 um2, unchanged | ECO sign-off goals, run 13, `325359b` |
| Top bounding box | <= 10,600,000 um2, ratio about 1.6 | 4098.72 x 2562.84 um, 10,504,364 um2, unchanged | ECO sign-off goals, run 13, `325359b` |
| Static IR drop | <= 1.5% per level | 0.14% (partition), 0.26% (top) | ECO sign-off, run 13, `325359b` |
| DRC, LVS, routing, antennas | clean | clean at both levels | ECO sign-off, run 13, `325359b` |
| Partition size | about 29,000 logic and 33,700 placed | 28,779 logic cells, 33,855 placed | ECO sign-off, run 13, `325359b` |
| Total placed cells | about 146,000 | 147,933 (4 x 33,855 + 12,513) | ECO sign-off, run 13, `325359b` |
| DAC samples per cycle | 1.0 | 1.0 | bench workload, run 13, `325359b` |
| Bench, coverage, gate simulation | every run passes, 90% | pass at both levels, 12 runs | ECO sign-off, run 13, `325359b` |
| Mutants | 26 of 30, 14 of 20 control | top 26 of 30; **partition 24 of 30** (the six survivors of release 1.2) | ECO sign-off, run 13, `325359b` |
| Power, workload | reported | 54.1 mW a partition, 242.1 mW the block | ECO sign-off, run 13, `325359b` |

Open items, each with its figure and cause in `signoff/pending`:

- The ECO partition's mutant draw, 24 of 30 (at least 85%). Its six
  survivors are those of release 1.2's draw, and none changes an output port
  (`doc/verification.rst`, section 7). The ECO's own new survivors were
  caught by better tests (`doc/verification.rst`, section 10). The top's `levels` check is open for
  it.
- The top's `frozen` check and its two goals (cells added, nets rerouted):
  `signoff` stops with "frozen.start is the final layout itself", because
  the ECO leaves the top's database equal to release 1.2's byte for byte. The
  rows are pending with a `tool:` reason, and `make check-eco-top` stands in:
  it compares the two databases byte for byte and the top cell's own GDS
  shapes and instances layer by layer, and its case with one shape moved
  fails.
- `signoff run --release` therefore fails on all four configurations: the
  partitions for their mutant draws, the tops for `levels` (and the ECO top
  for `frozen` and its goals). `make signoff` of run 13 ran both lanes to
  their ends, and only those four parts failed, but its last step stopped on
  a shell error ("Bad substitution", an expansion that `/bin/sh` lacks) before
  printing the list. The lists in `build/signoff-runs/*.failed` were read
  instead, and the step is fixed after the release commit (`make
  signoff-summary` prints the list from a finished run).
- Release 1.2's own items stay as they were (`runs/release3.rst`).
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
and on the top's netlist, the floorplan check's failing case, and for the ECO
the patched copy, the proof of the held format pair with its failing case and
the patched bench on the patched RTL (`make ci-eco`). It took about
10 minutes on this 15-core machine.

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

`make signoff` rebuilds both levels of release 1.2 from the sources to GDS,
then runs two lanes side by side, each with 7 jobs. The first runs `signoff`
on release 1.2's levels with `--record` (`signoff/duc_antenna.toml`,
`signoff/caracara_duc.toml`) and the project's own checks, which cover what
`signoff` does not. The second applies the ECO and signs it off
(`signoff/duc_antenna_eco.toml`, `signoff/caracara_duc_eco.toml`), with its
own checks. Every part runs to its end whatever failed before, and the target
fails at the end with the list of failed parts (lane logs in
`build/signoff-runs/*.lane.log`):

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
| `eco-src`, `eco-synth`, `eco-route` | the patched copy in `build/eco/src`, its synthesis, and the ECO stage on release 1.2's routed partition in `build/flow-eco` (`reports/eco_changes.txt`, `eco_cells.txt`, `eco_verify.txt`) |
| `eco-final`, `eco-gds`, `eco-abstract`, `eco-top-final`, `eco-top-gds`, `eco-image` | release 1.2's own final, GDS and abstract stages on the ECO partition, the unchanged top with its views and GDS, and the picture of the added cells |
| `check-eco-verify-case` | the ECO stage's own netlist comparison on a copy with one gate of another function, which must fail |
| `check-eco-master`, `check-eco-top` | the top's partition master against the ECO abstract, and the top's ECO database and own GDS shapes against release 1.2's (in place of `signoff`'s frozen check at the top) |
| `check-format-proof` | k-induction proof that the held format pair is never half of two writes (review item E1) |
| `signoff-antenna-eco`, `signoff-top-eco` and their `signoff-release-*` twins | `signoff run` of the ECO configurations, and with `--release` |
| `views-eco`, `check-views-eco`, `clock-report-eco`, `own-checks-eco` | the hand-off views, their read-back, the clock-tree report, flat timing and the scan flush of the ECO's layouts |

Each check has a case that must fail (`*-case` targets). The release run of
release 1.3 took 117 minutes with `THREADS=8` (`runs/eco.rst`).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `duc_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `model/` | Python reference model (`duc_model.py`, `duc_system.py`) and table functions |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench scenarios and expected DAC streams, generated by `tests/cases/gen_cases.py`, and the failing cases of the project's own checks |
| `tests/unit/` | unit bench of the crossings |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each level's settings, and the ECO stage (`eco.tcl`, `eco_patch.py`, `eco.mk`) |
| `scripts/` | floorplan and clock-tree checks, views and their read-back, scan, four-state, spacing, flat-timing and integration-figure scripts |
| `signoff/` | sign-off configurations (release and ECO of each level, with the part they share), the locked limits and the pending list |
| `eco/` | the output format patch of the RTL, model, testbench and cases, and the proof of the held pair (`eco/formal`) |
| `doc/` | specification, interface, floorplan, integration notes, verification plan, design review |
| `runs/` | run table, run records, `signoff.csv`, the clock-tree report and worst paths of the release run (`scripts/worst_paths.py`) |
