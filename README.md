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

![Placed top level: the L outline, the frame buffers and top logic in the
north-west quadrant, and the four partition abstracts along the south
edge](doc/images/caracara_duc_place.png)

The design is **not signed off**. Both levels are built from their sources to
GDS (run 4 in `runs/routing.rst`) and signed off with `signoff`, which left
the misses listed in `signoff/pending`.

## Targets and results

The specification's targets are given against the latest measured figures in
the following table. Slack is at the slow corner with 5% derates, scan flops
and ideal clocks (placement, no clock tree). Top-level timing rests on the
placed partition's abstract and is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_dsp setup, partition | WNS >= 0 at sign-off | +1.429 ns | sign-off, run 4, `668005f` |
| clk_dsp setup, top | WNS >= 0 at sign-off | +0.200 ns | sign-off, run 4, `668005f` |
| clk_fh setup, top | WNS >= 0 | +7.5 ns | placement run 2, `0c34cb1` |
| clk_ring setup | WNS >= 0 | +20.9 ns (partition), +18.8 ns (top) | placement run 2, `0c34cb1` |
| Hold, every corner | WNS >= 0 | -0.034 ns (partition, fast), -0.086 ns (top, slow) | sign-off, run 4, `668005f` |
| Constraints (sdc, constrained, exceptions) | signoff early pass | PARTIAL, every item passed | signoff --early, `0c34cb1` |
| clk_dsp insertion delay | <= 5.1 ns | 4.278 ns (slow) | clock-tree report, run 4 |
| clk_dsp skew across partitions and top | <= 0.8 ns | 0.919 ns (slow), 0.418 ns (fast) | clock-tree report, run 4 |
| Partition clock ports | within 0.25 ns | 0.055 ns | clock-tree report, run 4 |
| clk_dsp flops behind a regional gate | >= 90% | 95.7% | clock-tree report, run 4 |
| Partition utilization | 52% at RTL freeze | 52.0% at floorplan, 57.4% placed | placement run 2, `0c34cb1` |
| Top channels and notch strip | <= 40 um | 30.24 um, 37.80 um | placement run 2, `0c34cb1` |
| Bounding box ratio | about 1.6 | 1.594 (4110 x 2578 um) | placement run 2, `0c34cb1` |
| Static IR drop | <= 1.5% per level | 0.15% (partition), 0.21% (top) | sign-off, run 4, `668005f` |
| Partition size | about 17,000 cells | 29,865 logic cells, 33,563 placed | trial synthesis, placement run 2 |
| Top own logic | about 12,000 cells | 6,946 logic cells, 9,704 placed | placement run 2, `0c34cb1` |
| Total placed cells | about 80,000 | 143,956 | placement run 2, `0c34cb1` |
| DAC samples per cycle | 1.0 | 1.0 | bench workload, `0c34cb1` |
| Release latency | <= 96 cycles | 38 cycles | bench workload, `0c34cb1` |
| Bench | every run passes | 9 of 9 | signoff bench, `0c34cb1` |
| Coverage | 90% lines and branches | passed | signoff coverage, `0c34cb1` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 14 of 20 | signoff mutants, `0c34cb1` |

The size miss is explained in `runs/trial_synthesis.rst`: every allowed HB1
length gives more than the planned cells, so the shortest (11 taps) was
chosen. The records of each run are in `runs/`.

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
and on the top's netlist, and the floorplan check's failing case. It takes
about 20 minutes on 15 cores.

Flow targets, each stage with a checkpoint and redone only when the content
of its inputs changes: `make antenna-STAGE` and `make top-STAGE` with STAGE one
of `synth`, `floorplan`, `pdn`, `global-place`, `place`, `image`, and
`make antenna-abstract` for the partition's views. `make check-floorplan`
holds both placed levels to their floorplan and scan targets. Results go to
`build/flow/LEVEL/`.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `duc_tables_pkg.sv` is generated by `scripts/gen_tables.py` |
| `model/` | Python reference model (`duc_model.py`, `duc_system.py`) and table functions |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench scenarios and expected DAC streams, generated by `tests/cases/gen_cases.py`, and the floorplan check's failing case |
| `tests/unit/` | unit bench of the crossings |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| `scripts/` | table generator and floorplan check |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | run table and run records |
