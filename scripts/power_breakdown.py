#!/usr/bin/env python3
"""Power of one level by group, kind and threshold-voltage class, beside its sign-off run's figures."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SECTIONS = ["inputs", "activity", "cells", "totals", "instances", "end"]
GROUPS = ["clock", "register", "combinational", "macro"]
GROUP_NAMES = {
    "clock": "Clock network",
    "register": "Registers",
    "combinational": "Combinational",
    "macro": "Memories",
}
KINDS = ["internal", "switching", "leakage"]
VT_CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_NAMES = ["RVT", "LVT", "SLVT", "macro"]
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

NUMBER = r"(-?\d+\.\d+e[-+]\d+)"
POWER_HEADER = re.compile(r"^\s*(Group\s+)?Internal\s+Switching\s+Leakage\s+Total$")
UNIT_HEADER = re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$")
RULE = re.compile(r"^-+$")
GROUP_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\d+\.\d|nan)%$")
SHARE_ROW = re.compile(r"^\s+(\d+\.\d|nan)%\s+(\d+\.\d|nan)%\s+(\d+\.\d|nan)%$")
INSTANCE_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$")

# Rows are printed with seven significant digits, so their sums may drift
# from the report's own totals by a few parts in a million.
RELATIVE_TOLERANCE = 1e-4
ABSOLUTE_TOLERANCE_W = 1e-9


class Failure(Exception):
    pass


def read_sections(path):
    if not path.is_file():
        raise Failure(f"{path}: no such report")
    sections = {}
    order = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("== "):
            current = line[3:].strip()
            if current not in SECTIONS or current in sections:
                raise Failure(f"{path}:{number}: unexpected section '{current}'")
            sections[current] = []
            order.append(current)
        elif current is None:
            raise Failure(f"{path}:{number}: line before the first section: {line}")
        elif line.strip():
            sections[current].append((number, line))
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise Failure(f"{path}: sections missing: {', '.join(missing)} (a truncated or failed session)")
    if order != SECTIONS:
        raise Failure(f"{path}: sections out of order: {' '.join(order)}")
    return sections


def parse_pairs(path, lines):
    pairs = {}
    for number, line in lines:
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        pairs[fields[0]] = fields[1]
    return pairs


def parse_cells(path, lines):
    cells = {}
    for number, line in lines:
        fields = line.split()
        if len(fields) != 3 or fields[2] not in GROUPS or fields[0] in cells:
            raise Failure(f"{path}:{number}: cell line not understood: {line}")
        cells[fields[0]] = (fields[1], fields[2])
    if not cells:
        raise Failure(f"{path}: no cells listed")
    return cells


def parse_totals(path, lines):
    groups = {}
    for number, line in lines:
        match = GROUP_ROW.match(line)
        if match:
            groups[match.group(1)] = [float(match.group(index)) for index in range(2, 6)]
        elif not (POWER_HEADER.match(line) or UNIT_HEADER.match(line) or RULE.match(line) or SHARE_ROW.match(line)):
            raise Failure(f"{path}:{number}: power line not understood: {line}")
    for name in ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]:
        if name not in groups:
            raise Failure(f"{path}: the power totals have no {name} row")
    return groups


def parse_instances(path, lines):
    rows = {}
    for number, line in lines:
        match = INSTANCE_ROW.match(line)
        if match:
            name = match.group(5).replace("\\", "")
            if name in rows:
                raise Failure(f"{path}:{number}: {name} reported twice")
            rows[name] = [float(match.group(index)) for index in range(1, 5)]
        elif not (POWER_HEADER.match(line) or UNIT_HEADER.match(line) or RULE.match(line)):
            raise Failure(f"{path}:{number}: instance line not understood: {line}")
    return rows


def close(first, second):
    return abs(first - second) <= max(ABSOLUTE_TOLERANCE_W, RELATIVE_TOLERANCE * max(abs(first), abs(second)))


def load_config(path):
    """The [power] and [[mode]] entries of a sign-off configuration and the files it includes."""
    if not path.is_file():
        raise Failure(f"{path}: no such configuration")
    power = {}
    modes = []
    pending = [path]
    while pending:
        current = pending.pop(0)
        if not current.is_file():
            raise Failure(f"{current}: no such configuration (included by {path})")
        with open(current, "rb") as handle:
            data = tomllib.load(handle)
        included = data.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
        for key, value in data.get("power", {}).items():
            if key == "macro_mw":
                power.setdefault("macro_mw", {}).update(value)
            else:
                power[key] = value
        modes.extend(data.get("mode", []))
    return power, modes


def run_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"{path}: no such report")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path}: no power figure {name}")
    return report


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["| " + " | ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))) + " |"
             for row in [header] + rows]
    lines.insert(1, "|" + "|".join("-" * (width + 2) for width in widths) + "|")
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, type=Path, help="the power session's report")
    parser.add_argument("--run", required=True, type=Path, help="the level's sign-off run folder")
    parser.add_argument("--config", required=True, type=Path, help="the run's sign-off configuration")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened partition and its own sign-off run")
    parser.add_argument("--recorded", action="append", default=[], type=Path, metavar="FILE",
                        help="a layout file or view that the run must have read, unchanged since")
    args = parser.parse_args()

    path = args.report
    sections = read_sections(path)
    inputs = parse_pairs(path, sections["inputs"])
    activity = parse_pairs(path, sections["activity"])
    cells = parse_cells(path, sections["cells"])
    totals = parse_totals(path, sections["totals"])
    rows = parse_instances(path, sections["instances"])

    # The session against the run and its configuration
    for key in ["top", "netlist", "spef", "sdc_file", "activity"]:
        if key not in inputs:
            raise Failure(f"{path}: the inputs name no {key}")
    for key in ["netlist", "spef", "activity"]:
        if Path(inputs[key]).resolve().parent.parent != args.run.resolve():
            raise Failure(f"{path}: the {key} {inputs[key]} is not of the run {args.run}")
    power, modes = load_config(args.config)
    corner = power.get("corner", "TT")
    if corner != args.corner:
        raise Failure(f"{args.config}: power is signed off at {corner}, not at {args.corner}")
    mode = power.get("mode", modes[0]["name"] if modes else None)
    if mode != args.mode:
        raise Failure(f"{args.config}: power is signed off in mode {mode}, not {args.mode}")
    sdc = next((entry.get("sdc", []) for entry in modes if entry.get("name") == mode), [])
    if sdc != [inputs["sdc_file"]]:
        raise Failure(f"{args.config}: mode {mode} reads {sdc}, the session read {inputs['sdc_file']}")
    report = run_report(args.run)
    figures = report["figures"]
    recorded = {Path(name).resolve(): digest for name, digest in report.get("inputs", {}).items()}
    for name in args.recorded:
        if not name.is_file():
            raise Failure(f"{name}: no such file")
        if name.resolve() not in recorded:
            raise Failure(f"{args.run}: the run did not read {name}")
        if hashlib.sha256(name.read_bytes()).hexdigest() != recorded[name.resolve()]:
            raise Failure(f"{name} has changed since the run {args.run} read it")

    try:
        entries, leaf_pins, annotated = (int(activity[key]) for key in ["entries", "leaf_pins", "annotated"])
    except (KeyError, ValueError):
        raise Failure(f"{path}: the activity counts are missing or not numbers")

    # Every cell has exactly one power row
    if set(cells) != set(rows):
        missing = sorted(set(cells) - set(rows))[:3]
        extra = sorted(set(rows) - set(cells))[:3]
        raise Failure(f"{path}: cells without a power row {missing}, power rows of no cell {extra}")
    for index, kind in enumerate(KINDS + ["total"]):
        summed = sum(row[index] for row in rows.values())
        if not close(summed, totals["Total"][index]):
            raise Failure(f"{path}: the instances' {kind} power adds up to {summed:.6e} W, "
                          f"the report's total is {totals['Total'][index]:.6e} W")

    # Partitions and memories
    partitions = {}
    for item in args.partition:
        cell, _, run = item.partition("=")
        if not run:
            raise Failure(f"--partition {item}: give CELL=RUN")
        partition_report = run_report(Path(run))
        if partition_report.get("top") != cell:
            raise Failure(f"{run}: the run is of {partition_report.get('top')}, not of {cell}")
        counted = (Path(run) / "report.json").resolve()
        if counted not in recorded:
            raise Failure(f"{args.run}: the top's run did not count {cell} from {run}")
        if hashlib.sha256(counted.read_bytes()).hexdigest() != recorded[counted]:
            raise Failure(f"{run}: the run has changed since the top's run counted it")
        partitions[cell] = (run, partition_report["figures"]["power_mw"] * 1e-3)
    allowances = {name: value * 1e-3 for name, value in power.get("macro_mw", {}).items()}

    # Sums by group, kind and class
    group_sums = {group: [0.0] * 4 for group in GROUPS}
    group_cells = dict.fromkeys(GROUPS, 0)
    vt_sums = {name: [0.0] * 4 for name in VT_NAMES}
    vt_cells = dict.fromkeys(VT_NAMES, 0)
    copies = {}
    boundary = [0.0] * 4
    for name, (master, group) in cells.items():
        row = rows[name]
        if group == "macro" and master in partitions:
            copies[master] = copies.get(master, 0) + 1
            boundary = [total + value for total, value in zip(boundary, row)]
            continue
        if group == "macro":
            vt = "macro"
        else:
            match = KIT_CELL.search(master)
            if not match:
                raise Failure(f"{path}: {name} is a {master}, which has no threshold-voltage class")
            vt = VT_CLASSES[match.group(1)]
        group_sums[group] = [total + value for total, value in zip(group_sums[group], row)]
        group_cells[group] += 1
        vt_sums[vt] = [total + value for total, value in zip(vt_sums[vt], row)]
        vt_cells[vt] += 1
    for cell in partitions:
        if not copies.get(cell):
            raise Failure(f"{path}: {args.level} holds no instance of the partition {cell}")
    macros = [memory + block for memory, block in zip(group_sums["macro"], boundary)]
    if not all(close(first, second) for first, second in zip(macros, totals["Macro"])):
        raise Failure(f"{path}: the macros add up to {macros[3]:.6e} W, "
                      f"the report's macro group is {totals['Macro'][3]:.6e} W")

    allowance = 0.0
    allowance_rows = []
    for master, value in sorted(allowances.items()):
        count = sum(1 for cell_master, group in cells.values() if cell_master == master and group == "macro")
        if count:
            allowance += count * value
            allowance_rows.append((master, count, value))
    partition_power = sum(copies[cell] * power_w for cell, (_, power_w) in partitions.items())
    cell_power = [sum(values[index] for values in group_sums.values()) for index in range(4)]
    total = cell_power[3] + allowance + partition_power
    vt_sums["macro"][3] += allowance + partition_power

    # Tables
    print(f"{args.level}: {args.run}, corner {args.corner}, mode {args.mode}")
    print(f"Workload activity on {annotated} of {leaf_pins} connected leaf pins "
          f"({share(annotated, leaf_pins)}), from {entries} entries.")
    print()

    header = ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"]
    body = []
    for group in GROUPS:
        values = group_sums[group]
        if group == "macro" and partitions and not group_cells[group]:
            continue
        body.append([GROUP_NAMES[group], group_cells[group], *map(mw, values), share(values[3], total)])
    for master, count, value in allowance_rows:
        body.append([f"Memory allowance ({count} x {value * 1e3:g} mW)", "", "", "", "",
                     mw(count * value), share(count * value, total)])
    for cell, (run, power_w) in sorted(partitions.items()):
        body.append([f"Partition {cell} ({copies[cell]} x {power_w * 1e3:.3f} mW, own run)", copies[cell],
                     "", "", "", mw(copies[cell] * power_w), share(copies[cell] * power_w, total)])
    body.append(["Total", sum(group_cells.values()) + sum(copies.values()), *map(mw, cell_power[:3]),
                 mw(total), "100.0%"])
    kinds = [share(value, cell_power[3]) for value in cell_power[:3]]
    body.append(["Kind share of the cells", "", *kinds, "", ""])
    print(table(header, body))
    print()

    header = ["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"]
    body = []
    added = allowance or partitions
    for name in VT_NAMES:
        values = vt_sums[name]
        count = vt_cells[name] + (sum(copies.values()) if name == "macro" else 0)
        kinds = ["", "", ""] if name == "macro" and added else [mw(value) for value in values[:3]]
        body.append([name, count, *kinds, mw(values[3]), share(values[3], total)])
    print(table(header, body))
    if added:
        parts = (["the memories' Liberty power and their allowance"] if allowance else []) + \
            (["the partitions' own runs"] if partitions else [])
        print(f"The macro class holds {' and '.join(parts)}.")
    print()

    header = ["Figure", "This analysis mW", "Sign-off mW", "Difference mW", "Difference"]
    compared = [
        ("Total", total, figures["power_mw"]),
        ("Internal", cell_power[0], figures["internal_power_mw"]),
        ("Switching", cell_power[1], figures["switching_power_mw"]),
        ("Leakage", cell_power[2], figures["leakage_power_mw"]),
        ("Clock network", group_sums["clock"][3], figures["clock_power_mw"]),
        ("Registers", group_sums["register"][3], figures["sequential_power_mw"]),
        ("Combinational", group_sums["combinational"][3], figures["combinational_power_mw"]),
        ("Memories and partitions", group_sums["macro"][3] + allowance + partition_power,
         figures["macro_power_mw"]),
    ]
    body = []
    for name, ours, signed in compared:
        difference = ours * 1e3 - signed
        relative = f"{100.0 * difference / signed:+.3f}%" if signed else "n/a"
        body.append([name, f"{ours * 1e3:.4f}", f"{signed:.4f}", f"{difference:+.4f}", relative])
    print(table(header, body))
    if partitions:
        print(f"Switching of the top's nets that the partitions drive, {mw(boundary[3])} mW, "
              "is in neither the partitions' runs nor the top's figures, and is left out here too.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}", file=sys.stderr)
        sys.exit(1)
