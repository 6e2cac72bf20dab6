#!/usr/bin/env python3
# ---------------------------------------------------------------
# gate_check.py
# Gate paths from netlists, and the gate check verdict
# ---------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

ANTENNAS = 4
CARRIERS = 2

GATE_CELL = re.compile(r"^\s*(sg13g2_s?lgcp_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def verilog_name(name):
    name = name.strip()
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name.lstrip("\\") + " "


def gate_cells(netlist):
    text = Path(netlist).read_text()
    cells = []
    for cell, instance, pins in GATE_CELL.findall(text):
        connections = dict(PIN.findall(pins))
        if "GCLK" not in connections:
            sys.exit(f"FAIL {netlist}: gate {instance.strip()} has no GCLK net")
        cells.append((instance.strip().lstrip("\\"), cell, connections["GCLK"].strip().lstrip("\\")))
    return cells


# The gates keep the RTL's instance path in their flattened names, so the
# index comes from u_gateN in the partition and from feed[N] in the top.
def numbered(cells, pattern, count, netlist):
    found = {}
    for instance, cell, net in cells:
        match = re.search(pattern, instance)
        if not match:
            sys.exit(f"FAIL {netlist}: gate cell {instance} ({cell}) matches no gate of the design")
        index = int(match.group(1))
        if index in found or index >= count:
            sys.exit(f"FAIL {netlist}: gate cell {instance} repeats or exceeds gate {index}")
        found[index] = net
    if len(found) != count:
        sys.exit(f"FAIL {netlist}: {len(found)} gate cells found, {count} expected")
    return found


def write_paths(arguments):
    lines = []

    # antenna gates
    if arguments.top_netlist:
        nets = numbered(gate_cells(arguments.top_netlist), r"feed\[(\d+)\]", ANTENNAS, arguments.top_netlist)
        for antenna in range(ANTENNAS):
            lines.append(f"assign antenna_clock[{antenna}] = bench.dut.{verilog_name(nets[antenna])};")
    else:
        for antenna in range(ANTENNAS):
            lines.append(f"assign antenna_clock[{antenna}] = bench.dut.u_antenna{antenna}.clk_dsp;")

    # carrier gates, the same in every copy
    if arguments.partition_netlist:
        nets = numbered(gate_cells(arguments.partition_netlist), r"u_gate(\d+)", CARRIERS, arguments.partition_netlist)
        local = {carrier: verilog_name(nets[carrier]) for carrier in range(CARRIERS)}
    else:
        local = {carrier: f"u_gate{carrier}.gated_clk" for carrier in range(CARRIERS)}
    for antenna in range(ANTENNAS):
        for carrier in range(CARRIERS):
            lines.append(f"assign carrier_clock[{CARRIERS * antenna + carrier}] = "
                         f"bench.dut.u_antenna{antenna}.{local[carrier]};")

    # carrier states at the partition ports
    for antenna in range(ANTENNAS):
        lines.append(f"assign run_port[{antenna}] = bench.dut.u_antenna{antenna}.car_run;")
        lines.append(f"assign lead_port[{antenna}] = bench.dut.u_antenna{antenna}.car_lead;")

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    for line in lines[:ANTENNAS + CARRIERS]:
        print(line)


def bench_runs(_arguments):
    design = json.loads(Path("design.json").read_text())
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs.split("=", 1)[1].split()[0])


def design_files(arguments):
    design = json.loads(Path("design.json").read_text())
    leave_out = set(arguments.without or [])
    print(" ".join(name for name in design["files"] if name not in leave_out))


# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
TALLY = re.compile(r"^GATE (\S+) edges (\d+) required (\d+) missing (\d+) closed (\d+) windows (\d+) "
                   r"extra (\d+) reset (\d+) shift (\d+) first_fault (-?\d+)$")
GATES = [f"antenna{antenna}" for antenna in range(ANTENNAS)] + \
        [f"antenna{antenna}.carrier{carrier}" for antenna in range(ANTENNAS) for carrier in range(CARRIERS)]


def verdict(arguments):
    runs = arguments.runs.split()
    faults = []
    totals = {}
    for configuration in arguments.configurations.split():
        folder = Path(arguments.dir) / configuration
        for run in runs:
            log = folder / f"{run}.log"
            if not log.exists():
                faults.append(f"{configuration} {run}: no log")
                continue
            text = log.read_text(errors="replace").splitlines()
            if not any(line.strip() == "BENCH PASS" for line in text):
                reason = next((line for line in text if "BENCH FAIL" in line), "no BENCH PASS")
                faults.append(f"{configuration} {run}: {reason.strip()}")
            seen = set()
            for line in text:
                match = TALLY.match(line.strip())
                if not match:
                    continue
                gate = match.group(1)
                values = [int(value) for value in match.groups()[1:]]
                seen.add(gate)
                total = totals.setdefault((gate, configuration), [0] * 8 + [[]])
                for position in range(8):
                    total[position] += values[position]
                if values[2] or values[5]:
                    total[8].append(f"{run} at edge {values[8]}")
            for gate in GATES:
                if gate not in seen:
                    faults.append(f"{configuration} {run}: no tally for {gate}")

    print(f"{'gate':22} {'configuration':15} {'edges':>10} {'open':>10} {'missing':>8} "
          f"{'closed':>10} {'windows':>8} {'extra':>8} {'reset':>7} {'shift':>6}")
    for (gate, configuration), total in totals.items():
        edges, required, missing, closed, windows, extra, reset, shift, where = total
        state = "ok" if not (missing or extra) else "FAIL"
        print(f"{gate:22} {configuration:15} {edges:10} {required:10} {missing:8} {closed:10} {windows:8} "
              f"{extra:8} {reset:7} {shift:6}  {state}")
        if missing or extra:
            faults.append(f"{gate} {configuration}: {missing} edges missing, {extra} extra ({', '.join(where[:3])})")
    if totals and not any(total[7] for total in totals.values()):
        print("note: no run raises scan_en, so no gate was judged in shift")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"GATE CHECK FAILED: {len(faults)} faults")
        return 1
    print("GATE CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    paths = commands.add_parser("paths")
    paths.add_argument("--partition-netlist")
    paths.add_argument("--top-netlist")
    paths.add_argument("--output", required=True)
    paths.set_defaults(handler=write_paths)

    runs = commands.add_parser("runs")
    runs.set_defaults(handler=bench_runs)

    files = commands.add_parser("files")
    files.add_argument("--without", nargs="*")
    files.set_defaults(handler=design_files)

    judge = commands.add_parser("verdict")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--configurations", required=True)
    judge.add_argument("--runs", required=True)
    judge.set_defaults(handler=verdict)

    arguments = parser.parse_args()
    sys.exit(arguments.handler(arguments) or 0)


if __name__ == "__main__":
    main()
