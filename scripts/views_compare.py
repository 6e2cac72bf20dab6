#!/usr/bin/env python3
# ---------------------------------------------------------------
# views_compare.py
# Port budgets of a level against its Liberty view
# ---------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import sys
import tomllib

CHECKS = ("setup", "hold")


class Unusable(Exception):
    pass


# ---------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------
def load_toml(path, seen=()):
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    entries = []
    for name in ([data["include"]] if isinstance(data.get("include"), str) else data.get("include", [])):
        if name in seen:
            raise Unusable(f"{path} includes {name} again")
        entries += load_toml(name, seen + (name,))
    ports = data.get("timing", {}).get("port", [])
    if not isinstance(ports, list):
        raise Unusable(f"{path}: [[timing.port]] is not a list of entries")
    return entries + ports


def budget_groups(path, mode):
    groups = []
    for entry in load_toml(path):
        names = entry.get("name")
        if isinstance(names, str):
            names = [names]
        if not names or not all(isinstance(name, str) for name in names):
            raise Unusable(f"{path}: a [[timing.port]] entry has no name list")
        if mode not in entry.get("modes", [mode]):
            continue
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry or f"{direction}_pct" in entry:
                groups.append({"names": names, "direction": direction})
    if not groups:
        raise Unusable(f"{path}: no [[timing.port]] budget in mode {mode}")
    return groups


# ---------------------------------------------------------------
# Port tables
# ---------------------------------------------------------------
def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a time")
    if not math.isfinite(value):
        raise Unusable(f"{where}: '{text}' is not a time")
    return value


def load_table(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unusable(f"{path} is missing or empty")
    table = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            where = f"{path}:{count}"
            if len(fields) != 6 or fields[1] not in ("input", "output"):
                raise Unusable(f"{where}: unparsed line '{line.strip()}'")
            port, direction = fields[:2]
            table[port] = (direction, {"setup": number(fields[2], where), "hold": number(fields[3], where)})
    if not table:
        raise Unusable(f"{path} lists no port")
    return table


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------
# The binding port of a group is the one that leaves the outside the
# least: the earliest latest-arrival and the latest earliest-arrival of
# an input, the latest and earliest time of an output.
def binding(direction, check, values):
    tight = min if (direction, check) in (("input", "setup"), ("output", "hold")) else max
    return tight(values)


def optimism(direction, check, difference):
    later_is_optimistic = (direction, check) in (("input", "setup"), ("output", "hold"))
    if abs(difference) < 0.0005:
        return "equal"
    return "optimistic" if (difference > 0) == later_is_optimistic else "pessimistic"


def compare(corner, layout, view, groups, tolerance, lines):
    misses = []
    # A port on one side only is judged only where it has timing; the
    # view lists its supplies as plain pins without arcs.
    for side, table, other in (("layout", layout, view), ("view", view, layout)):
        alone = sorted(port for port in table if port not in other)
        timed = [port for port in alone if any(value is not None for value in table[port][1].values())]
        if timed:
            raise Unusable(f"{corner}: timed ports only in the {side}: {' '.join(timed[:6])}")
        if alone:
            lines.append(f"  {corner}: untimed ports only in the {side}: {' '.join(alone)}")
        for port in alone:
            del table[port]
    claimed = set()
    for group in groups:
        label = f"{','.join(group['names'])} {group['direction']}s"
        ports = [port for port, (direction, _) in layout.items()
                 if direction == group["direction"] and port not in claimed
                 and any(fnmatch.fnmatchcase(port, name) for name in group["names"])]
        if not ports:
            raise Unusable(f"{corner}: budget {label} matches no port")
        claimed.update(ports)
        for check in CHECKS:
            pairs = [(port, layout[port][1][check], view[port][1][check]) for port in ports]
            one_sided = [port for port, a, b in pairs if (a is None) != (b is None)]
            timed = [(port, a, b) for port, a, b in pairs if a is not None and b is not None]
            if one_sided:
                misses.append(f"{corner} {label} {check}: {len(one_sided)} ports timed on one side only "
                              f"({' '.join(one_sided[:3])})")
                lines.append(f"  MISSED {corner:5} {label:22} {check:5} timed on one side only: {' '.join(one_sided[:3])}")
                continue
            if not timed:
                misses.append(f"{corner} {label} {check}: no timed path on either side")
                lines.append(f"  MISSED {corner:5} {label:22} {check:5} no timed path on either side")
                continue
            a = binding(group["direction"], check, [value for _, value, _ in timed])
            b = binding(group["direction"], check, [value for _, _, value in timed])
            port, worst_a, worst_b = max(timed, key=lambda item: abs(item[2] - item[1]))
            worst = worst_b - worst_a
            verdict = "met" if abs(worst) <= tolerance else "MISSED"
            lines.append(f"  {verdict:6} {corner:5} {label:22} {check:5} {len(timed):5d} {a:9.3f} {b:9.3f} "
                         f"{b - a:+8.3f} {worst:+8.3f} {optimism(group['direction'], check, worst):11} {port}")
            if verdict != "met":
                misses.append(f"{corner} {label} {check}: {worst:+.3f} ns at {port}")
    unbudgeted = sorted(port for port in layout if port not in claimed)
    lines.append(f"  {corner}: {len(unbudgeted)} ports without a budget, not compared: {' '.join(unbudgeted)}")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("corners", nargs="+", help="CORNER:LAYOUT_TABLE:VIEW_TABLE")
    arguments = parser.parse_args()

    lines = [f"Port budgets of {arguments.budgets} ({arguments.mode}) against the Liberty view",
             f"tolerance {arguments.tolerance:.3f} ns on each port; times in ns from the clock edge at the clock pin",
             "inputs: latest (setup) and earliest (hold) arrival that the paths allow",
             "outputs: latest (setup) and earliest (hold) arrival at the port",
             "",
             f"  {'':6} {'corner':5} {'budget':22} {'check':5} {'ports':>5} {'layout':>9} {'view':>9} "
             f"{'change':>8} {'worst':>8} {'view is':11} at port"]
    misses = []
    status = 0
    try:
        groups = budget_groups(arguments.budgets, arguments.mode)
        for item in arguments.corners:
            parts = item.split(":")
            if len(parts) != 3:
                raise Unusable(f"argument '{item}' is not CORNER:LAYOUT:VIEW")
            corner, layout, view = parts
            misses += compare(corner, load_table(layout), load_table(view), groups, arguments.tolerance, lines)
    except (Unusable, tomllib.TOMLDecodeError) as error:
        lines.append(f"FAIL the check could not run: {error}")
        status = 1
    lines.append("")
    for miss in misses:
        lines.append(f"FAIL {miss}")
    if status:
        lines.append("VIEW READBACK FAILED: the check could not run to its end")
    elif misses:
        lines.append(f"VIEW READBACK FAILED: {len(misses)} differences beyond {arguments.tolerance:.3f} ns")
        status = 1
    else:
        lines.append(f"VIEW READBACK PASSED within {arguments.tolerance:.3f} ns")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
