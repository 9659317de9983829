#!/usr/bin/env python3
"""Static IR drop across the hierarchy: the top's worst drop over each partition's outline plus the partition's own."""

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
LIMIT_PCT = 3.0
SHARES_PCT = {"block": 1.0, "top": 2.0}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)
POWER = re.compile(r"^Total power\s*:\s*(\S+)\s*W\s*$", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# A block that draws milliamps reads millivolts at the top through the straps
# and vias above it. Readings under this floor mean that the top's run gave
# the block no current, so they count as zero.
ZERO_FLOOR_MV = 0.1


class InputError(Exception):
    pass


# Sign-off run files

def log_figure(run, rail, pattern, what):
    log = Path(run) / "ir" / f"{rail}.log"
    match = pattern.search(log.read_text())
    if not match:
        raise InputError(f"{log}: no {what} line")
    try:
        return float(match.group(1))
    except ValueError:
        raise InputError(f"{log}: {what} {match.group(1)!r}") from None


def read_points(run, rail, supply, units):
    """Every point of a rail's voltage file as (instance, x, y, drop), with x and y in database units."""
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    points = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [h.strip() for h in header] != HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable number in {row}") from None
            drop = supply - volts if RAILS[rail] == "power" else volts
            points.append((row[0].replace("\\", ""), round(x * units), round(y * units), drop))
    if not points:
        raise InputError(f"{path}: no rows")
    return points


# Layouts

def def_units(line, path):
    words = line.split()
    if len(words) < 4 or words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
        raise InputError(f"{path}: unreadable UNITS line")
    return int(words[3])


def die_size(path):
    """Width and height of a DEF's die, in microns."""
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = def_units(line, path)
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or units is None:
                    raise InputError(f"{path}: DIEAREA is not a rectangle or comes before UNITS")
                x0, y0, x1, y1 = numbers
                return (x1 - x0) / units, (y1 - y0) / units
            elif line.startswith("COMPONENTS"):
                break
    raise InputError(f"{path}: no DIEAREA")


def placements(path, modules):
    """Units of the top's DEF and the placed instances of the given modules."""
    units = None
    found = {}
    statement = ""
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = def_units(line, path)
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                if len(words) > 2 and words[0] == "-" and words[2] in modules:
                    match = PLACEMENT.match(statement.strip())
                    if not match:
                        raise InputError(f"{path}: {words[1]} of {words[2]} is not placed")
                    name, module, x, y, orient = match.groups()
                    found[name.replace("\\", "")] = (module, int(x), int(y), orient)
                statement = ""
    if units is None or not section:
        raise InputError(f"{path}: no UNITS or COMPONENTS section")
    return units, found


def outline(placement, size, units):
    """Placement box in database units. DEF places the lower left corner of the turned block."""
    module, x, y, orient = placement
    width, height = (round(v * units) for v in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    elif orient not in ("N", "S", "FN", "FS"):
        raise InputError(f"orientation {orient} of {module} not handled")
    return (x, y, x + width, y + height)


def block_instances(netlist, modules):
    found = {}
    for module, name in INSTANCE.findall(Path(netlist).read_text()):
        if module in modules:
            found[name.replace("\\", "")] = module
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--block", action="append", required=True, metavar="MODULE=FOLDER",
                        help="sign-off output folder of a hardened block; its size comes from FOLDER/layout/final.def")
    parser.add_argument("--netlist", help="the top's netlist (default: TOP/layout/final.v)")
    parser.add_argument("--def", dest="layout", help="the top's routed DEF (default: TOP/layout/final.def)")
    parser.add_argument("--zero-mv", type=float, default=ZERO_FLOOR_MV,
                        help=f"top drop below which a block that draws current reads zero (default {ZERO_FLOOR_MV} mV)")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        module, _, folder = item.partition("=")
        if not module or not folder:
            parser.error(f"--block wants MODULE=FOLDER, got {item}")
        blocks[module] = folder
    netlist = args.netlist or str(Path(args.top) / "layout" / "final.v")
    layout = args.layout or str(Path(args.top) / "layout" / "final.def")

    # Inputs
    try:
        runs = {"top": args.top, **blocks}
        supplies = {name: log_figure(run, "VDD", SUPPLY, "supply voltage") for name, run in runs.items()}
        supply = supplies["top"]
        if supply <= 0 or any(abs(volts - supply) > 1e-6 for volts in supplies.values()):
            raise InputError(f"the runs differ in supply or have none: {supplies}")
        watts = {(module, rail): log_figure(run, rail, POWER, "total power")
                 for module, run in blocks.items() for rail in RAILS}
        units, placed = placements(layout, blocks)
        sizes = {module: die_size(Path(run) / "layout" / "final.def") for module, run in blocks.items()}
        points = {(name, rail): read_points(run, rail, supply, units) for name, run in runs.items() for rail in RAILS}
        listed = block_instances(netlist, blocks)
        if not placed:
            raise InputError(f"{layout} places none of {', '.join(blocks)}")
        if {name: place[0] for name, place in placed.items()} != listed:
            raise InputError(f"{layout} and {netlist} differ in the instances of {', '.join(blocks)}")
        outlines = {name: outline(place, sizes[place[0]], units) for name, place in placed.items()}
    except (OSError, InputError) as error:
        print(f"FAIL  inputs: {error}")
        print("RESULT ir across the hierarchy: FAIL (inputs)")
        return 1

    limit_mv = 1000.0 * supply * LIMIT_PCT / 100.0
    print(f"supply {supply:.3f} V from each run's VDD.log; limit {LIMIT_PCT:g}% = {limit_mv:.1f} mV a rail; "
          f"a block that draws current must read {args.zero_mv:g} mV or more at the top")
    print()

    # Own drops
    print(f"{'level':10} {'rail':5} {'points':>7} {'worst mV':>9} {'%':>6} {'share %':>8}  at")
    for name in runs:
        share = SHARES_PCT["top" if name == "top" else "block"]
        for rail in RAILS:
            worst, where = max((drop, instance) for instance, _, _, drop in points[(name, rail)])
            print(f"{name:10} {rail:5} {len(points[(name, rail)]):7} {1000 * worst:9.2f} "
                  f"{100 * worst / supply:6.3f} {share:8g}  {where}")
    print()

    # Sums over each outline
    failures = []
    worst_sum = None
    print(f"{'instance':10} {'rail':5} {'points':>7} {'top mV':>8} {'block mV':>9} {'sum mV':>8} {'sum %':>7}")
    for instance in sorted(outlines):
        module = placed[instance][0]
        x0, y0, x1, y1 = outlines[instance]
        box = f"{x0 / units:.2f} {y0 / units:.2f} to {x1 / units:.2f} {y1 / units:.2f} um"
        for rail in RAILS:
            amps = watts[(module, rail)] / supply
            inside = [drop for _, x, y, drop in points[("top", rail)] if x0 <= x <= x1 and y0 <= y <= y1]
            own = max(drop for _, _, _, drop in points[(module, rail)])
            if not inside:
                failures.append(f"{instance} {rail} no reading")
                print(f"{instance:10} {rail:5} {0:7} {'-':>8} {1000 * own:9.2f} {'-':>8} {'-':>7}  FAIL  "
                      f"no reading: the top's {rail} file has no point inside {box}")
                continue
            top = max(inside)
            total = top + own
            pct = 100 * total / supply
            verdict, reason = "PASS", ""
            if watts[(module, rail)] > 0 and 1000 * top < args.zero_mv:
                verdict, reason = "FAIL", (f"  zero reading: {1000 * top:.3f} mV over {box}, "
                                           f"while {module} draws {1000 * amps:.1f} mA in its own run")
                failures.append(f"{instance} {rail} zero reading")
            elif pct > LIMIT_PCT:
                verdict, reason = "FAIL", f"  over the {LIMIT_PCT:g}% limit"
                failures.append(f"{instance} {rail} {pct:.2f}%")
            if worst_sum is None or pct > worst_sum[0]:
                worst_sum = (pct, instance, rail)
            print(f"{instance:10} {rail:5} {len(inside):7} {1000 * top:8.2f} {1000 * own:9.2f} {1000 * total:8.2f} "
                  f"{pct:7.3f}  {verdict}{reason}")
    print()

    if failures:
        print(f"RESULT ir across the hierarchy: FAIL ({', '.join(failures)})")
        return 1
    if worst_sum is None:
        print("RESULT ir across the hierarchy: FAIL (nothing measured)")
        return 1
    print(f"RESULT ir across the hierarchy: PASS, {len(outlines)} instances, "
          f"worst {worst_sum[0]:.2f}% at {worst_sum[1]} {worst_sum[2]} against {LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
