#!/usr/bin/env python3
"""Size the partitions and the die from the synthesized netlists and write flow/floorplan.mk."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

UTILIZATION = 0.46
ASPECT = 1.4  # die height over width

# Placement grid: sites are 0.054 x 0.270; partition origins sit on a multiple of
# 0.144, which is on the M3, M4 and M5 tracks, so partition pins line up with the top's.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_GRID = 0.144
WIDTH_GRID = 0.432  # whole sites and whole track steps

# Partition core inset, inside the outline
PARTITION_INSET_X = 1.08
PARTITION_INSET_Y = 0.54

# Top level margins and spaces
CHANNEL = 3.0          # between stacked regions
SOUTH_MARGIN = 2.0
STRIP_LIMIT = 12.0
STRIP_EDGE = 2.16      # die edge pins and core inset inside each strip
TOP_INSET = 4 * 0.270  # core inset at the north and south die edges
STRIP_ROUTE_SHARE = 0.5
VERTICAL_PITCHES = {"M3": 0.036, "M5": 0.048, "M7": 0.064}

PASS_THROUGH_BITS = 514  # data, valid and credit
M7_PITCH = 0.064
CORRIDOR_TRACKS = 2      # M7 tracks a bit
PASS_THROUGH = "u_passthru"
# Port buffers that the flow puts on the pass-through ports: the outputs drive
# 270 um of M6 and M7 to the south edge from over the corridor.
PASS_THROUGH_BUFFERS = {"BUFx12f_ASAP7_75t_SL": 513, "BUFx2_ASAP7_75t_R": 515}

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def library_sizes():
    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM / "lef" / "fakeregfile_128x64.lef", PLATFORM / "lef" / "fakeram_256x64.lef"]
    missing = [str(p) for p in lefs if not p.exists()]
    if missing:
        sys.exit(f"floorplan.py: missing LEF {missing[0]}")
    return read_lef_sizes(lefs)


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?\(", re.M)


def read_netlist(path):
    """Return {module: {master: count}} of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        counts = {}
        body = match.group(2)
        for cell in INSTANCE.finditer(body):
            master = cell.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            counts[master] = counts.get(master, 0) + 1
        modules[match.group(1)] = counts
    return modules


def flatten(modules, top):
    total = {}

    def walk(module, factor):
        for master, count in modules.get(module, {}).items():
            if master in modules:
                walk(master, factor * count)
            else:
                total[master] = total.get(master, 0) + factor * count

    if top not in modules:
        sys.exit(f"floorplan.py: module {top} not found")
    walk(top, 1)
    return total


def level_area(netlist, top, sizes, blocks=()):
    """Standard cell area with flops counted as their scan twins, and macro area."""
    cells = flatten(read_netlist(netlist), top)
    cell_area = macro_area = 0.0
    count = 0
    unknown = []
    for master, number in cells.items():
        if master in blocks:
            continue
        name = master
        for plain, scan in SCAN_TWIN.items():
            if master.startswith(plain + "_"):
                name = scan + master[len(plain):]
        if name not in sizes:
            unknown.append(master)
            continue
        width, height = sizes[name]
        if master.startswith("fake"):
            macro_area += number * width * height
        else:
            cell_area += number * width * height
            count += number
    if unknown:
        sys.exit(f"floorplan.py: {netlist}: no LEF for {', '.join(sorted(unknown)[:5])}")
    return {"cells": count, "cell_area": cell_area, "macro_area": macro_area}


def group_area(netlist, prefix, sizes):
    """Cell area, with flops as their scan twins, of the instances named prefix.*"""
    text = Path(netlist).read_text()
    area = 0.0
    for match in re.finditer(r"^\s*(\w+)\s+\\" + re.escape(prefix) + r"\.\S*\s*\(", text, re.M):
        name = match.group(1)
        for plain, scan in SCAN_TWIN.items():
            if name.startswith(plain + "_"):
                name = scan + name[len(plain):]
        if name not in sizes:
            sys.exit(f"floorplan.py: {netlist}: no LEF for {name}")
        width, height = sizes[name]
        area += width * height
    return area


def partition_height(area, width):
    core_width = width - 2 * PARTITION_INSET_X
    core_height = snap_up(area / UTILIZATION / core_width, ROW_HEIGHT)
    return core_height + 2 * PARTITION_INSET_Y


def strip_width(interface_nets):
    tracks_per_um = sum(1.0 / pitch for pitch in VERTICAL_PITCHES.values())
    width = interface_nets / (tracks_per_um * STRIP_ROUTE_SHARE) + STRIP_EDGE
    return snap_up(width, TRACK_GRID)


def solve(rck, dck, top, strip):
    """Find the partition width at which the stack fills a 1:1.4 die."""
    def stack(width):
        die_width = width + 2 * strip
        top_height = snap_up(top / UTILIZATION / (die_width - 2 * STRIP_EDGE), ROW_HEIGHT)
        heights = [partition_height(dck, width)] + [partition_height(rck, width)] * 4
        total = TOP_INSET + top_height + sum(heights) + 5 * CHANNEL + SOUTH_MARGIN
        return die_width, total, top_height, heights

    low, high = 50.0, 2000.0
    for _ in range(100):
        middle = (low + high) / 2
        die_width, total, _, _ = stack(middle)
        if total > ASPECT * die_width:
            low = middle
        else:
            high = middle
    width = snap_up(high, WIDTH_GRID)
    return width, stack(width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--syn", default=str(ROOT / "build" / "syn"), help="folder with <level>/synth.v")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of one level, in place of the synthesis folder")
    parser.add_argument("--output", default=str(ROOT / "flow" / "floorplan.mk"))
    args = parser.parse_args()

    netlists = {level: Path(args.syn) / level / "synth.v" for level in ("rck", "dck", "lsc")}
    for item in args.netlist:
        level, _, path = item.partition("=")
        netlists[level] = Path(path)
    for level, path in netlists.items():
        if not path.exists():
            sys.exit(f"floorplan.py: no netlist for {level} at {path}")

    sizes = library_sizes()
    rck = level_area(netlists["rck"], "rck", sizes)
    dck = level_area(netlists["dck"], "dck", sizes)
    top = level_area(netlists["lsc"], "lsc", sizes, blocks=("rck", "dck"))
    for name, level in (("rck", rck), ("dck", dck), ("lsc", top)):
        if level["cells"] == 0:
            sys.exit(f"floorplan.py: {netlists[name]} has no cells")

    # Each slice brings about 55 interface nets to each die edge strip, four slices deep.
    interface_nets = 4 * 55
    strip = strip_width(interface_nets)
    if strip > STRIP_LIMIT:
        sys.exit(f"floorplan.py: strip of {strip:.2f} um is over {STRIP_LIMIT} um")

    rck_total = rck["cell_area"] + rck["macro_area"]
    dck_total = dck["cell_area"] + dck["macro_area"]
    width, (die_width, stack_height, top_height, heights) = solve(rck_total, dck_total, top["cell_area"], strip)

    # Pass-through group over the corridor
    # Its registers and port buffers stay over the corridor, whose width the
    # M7 tracks set, so the top's region must be tall enough to hold them
    # there at the starting utilization. That is taller than the top's whole
    # area asks for, and the strips widen to keep the outline at 1:1.4 with
    # the partitions as they are.
    corridor = snap_up(PASS_THROUGH_BITS * CORRIDOR_TRACKS * M7_PITCH, TRACK_GRID)
    pass_through = group_area(netlists["lsc"], PASS_THROUGH, sizes)
    if pass_through == 0:
        sys.exit(f"floorplan.py: {netlists['lsc']} has no {PASS_THROUGH} cells")
    pass_through += sum(sizes[name][0] * sizes[name][1] * count for name, count in PASS_THROUGH_BUFFERS.items())
    group_height = snap_up(pass_through / UTILIZATION / corridor, ROW_HEIGHT)

    # Partition widths: the stack at the top's own cell area, with the strips
    # the interface nets need. Snapping can eat into the south margin, so the
    # band widens a step at a time until it holds.
    general_height = 0.0
    while True:
        die_width = snap_up(width + 2 * strip, TRACK_GRID)
        die_height = snap_up(ASPECT * die_width, TRACK_GRID)
        heights = [partition_height(dck_total, width)] + [partition_height(rck_total, width)] * 4
        general_height = snap_up(top["cell_area"] / UTILIZATION / (die_width - 2 * STRIP_EDGE), ROW_HEIGHT)
        region_top = TOP_INSET + snap_down(die_height - 2 * TOP_INSET, ROW_HEIGHT)
        y = region_top - general_height
        for height in heights:
            y = snap_down(y - CHANNEL - height, TRACK_GRID)
        if y >= SOUTH_MARGIN:
            break
        width += WIDTH_GRID

    # Die: the region as tall as the pass-through group needs, and the strips
    # as wide as the 1:1.4 outline then asks, a step at a time until the south
    # margin holds
    top_height = max(general_height, group_height)
    stack_height = TOP_INSET + top_height + sum(heights) + len(heights) * CHANNEL + SOUTH_MARGIN
    strip_used = max(strip, snap_up((stack_height / ASPECT - width) / 2, TRACK_GRID))
    while True:
        die_width = width + 2 * strip_used
        die_height = snap_up(ASPECT * die_width, TRACK_GRID)

        # Stack from the north edge down: the top's region, DCK, RCK0 to RCK3
        region_top = TOP_INSET + snap_down(die_height - 2 * TOP_INSET, ROW_HEIGHT)
        region_bottom = region_top - top_height
        blocks = []
        y = region_bottom
        for name, height in zip(("u_dck", "u_rck0", "u_rck1", "u_rck2", "u_rck3"), heights):
            y = snap_down(y - CHANNEL - height, TRACK_GRID)
            blocks.append((name, strip_used, y, height))
        south_margin = blocks[-1][2]
        if south_margin >= SOUTH_MARGIN:
            break
        strip_used += TRACK_GRID
    strip = strip_used
    if strip > STRIP_LIMIT:
        sys.exit(f"floorplan.py: strips of {strip:.2f} um are over {STRIP_LIMIT} um")

    channels = []
    upper = region_bottom
    for name, x, y, height in blocks:
        channels.append(upper - (y + height))
        upper = y

    corridor_left = snap_down((die_width - corridor) / 2, TRACK_GRID)

    rck_height, dck_height = heights[1], heights[0]
    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlists; do not edit.",
        f"# rck: {rck['cells']} cells, {rck['cell_area']:.1f} um2 with scan flops, {rck['macro_area']:.1f} um2 of macros",
        f"# dck: {dck['cells']} cells, {dck['cell_area']:.1f} um2 with scan flops, {dck['macro_area']:.1f} um2 of macros",
        f"# lsc: {top['cells']} cells of its own, {top['cell_area']:.1f} um2 with scan flops",
        f"# pass-through group: {pass_through:.1f} um2 with its port buffers, region {top_height:.2f} um "
        f"(the top's cells alone ask for {general_height:.2f} um)",
        f"FLOORPLAN_UTILIZATION = {UTILIZATION}",
        f"RCK_CELL_AREA = {rck['cell_area']:.1f}",
        f"RCK_MACRO_AREA = {rck['macro_area']:.1f}",
        f"RCK_DIE_AREA = 0 0 {width:.3f} {rck_height:.3f}",
        f"RCK_CORE_AREA = {PARTITION_INSET_X:.3f} {PARTITION_INSET_Y:.3f} "
        f"{width - PARTITION_INSET_X:.3f} {rck_height - PARTITION_INSET_Y:.3f}",
        f"DCK_CELL_AREA = {dck['cell_area']:.1f}",
        f"DCK_MACRO_AREA = {dck['macro_area']:.1f}",
        f"DCK_DIE_AREA = 0 0 {width:.3f} {dck_height:.3f}",
        f"DCK_CORE_AREA = {PARTITION_INSET_X:.3f} {PARTITION_INSET_Y:.3f} "
        f"{width - PARTITION_INSET_X:.3f} {dck_height - PARTITION_INSET_Y:.3f}",
        f"LSC_CELL_AREA = {top['cell_area']:.1f}",
        f"LSC_DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"LSC_CORE_AREA = {STRIP_EDGE:.3f} {TOP_INSET:.3f} {die_width - STRIP_EDGE:.3f} {region_top:.3f}",
        f"LSC_REGION = {STRIP_EDGE:.3f} {region_bottom:.3f} {die_width - STRIP_EDGE:.3f} {region_top:.3f}",
        f"LSC_STRIP = {strip:.3f}",
        f"LSC_CHANNELS = {' '.join(f'{c:.3f}' for c in channels)}",
        f"LSC_CORRIDOR = {corridor_left:.3f} {corridor_left + corridor:.3f}",
        f"LSC_DCK_SPAN = {blocks[0][2] + blocks[0][3]:.3f} {region_top:.3f}",
        "LSC_BLOCKS = " + " ".join(f"{name} {x:.3f} {y:.3f}" for name, x, y, _ in blocks),
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")

    print(f"{'level':6} {'cells':>7} {'cell um2':>9} {'macro um2':>9} {'outline um':>16}")
    print(f"{'rck':6} {rck['cells']:7d} {rck['cell_area']:9.1f} {rck['macro_area']:9.1f} {width:7.2f} x {rck_height:6.2f}")
    print(f"{'dck':6} {dck['cells']:7d} {dck['cell_area']:9.1f} {dck['macro_area']:9.1f} {width:7.2f} x {dck_height:6.2f}")
    print(f"{'lsc':6} {top['cells']:7d} {top['cell_area']:9.1f} {0.0:9.1f} {die_width:7.2f} x {die_height:6.2f}")
    print(f"top region {top_height:.2f} um, strips {strip:.2f} um, channels "
          f"{min(channels):.2f} to {max(channels):.2f} um, south margin {south_margin:.2f} um")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
