#!/usr/bin/env python3
"""Share of SLVT cells (names ending in _SL) in a gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

# An instance line: cell name, instance name, then the pin list
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count_cells(path, blocks=()):
    """Return (kit cells, SLVT cells, instances of each block) of every module in the netlist."""
    cells = 0
    slvt = 0
    copies = {name: 0 for name in blocks}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        if match.group(1) in copies:
            copies[match.group(1)] += 1
            continue
        flavour = KIT_CELL.search(match.group(1))
        if not flavour:
            continue
        cells += 1
        if flavour.group(1) == "SL":
            slvt += 1
    return cells, slvt, copies


def share_line(name, slvt, cells, limit):
    share = 100.0 * slvt / cells
    verdict = "ok" if share <= limit else "FAIL"
    return share, f"{name}: {slvt} of {cells} cells SLVT, {share:.1f}% (limit {limit:g}%) {verdict}"


def check_hierarchy(top, blocks, limit):
    """Each level on its own, then the whole design with every copy of a block counted."""
    cells, slvt, copies = count_cells(top, blocks)
    levels = [(top, cells, slvt)]
    total_cells, total_slvt = cells, slvt
    failed = 0
    for name, netlist in blocks.items():
        if copies[name] == 0:
            print(f"{top}: no instance of {name}", file=sys.stderr)
            failed += 1
        block_cells, block_slvt, _ = count_cells(netlist)
        levels.append((f"{netlist} ({name}, {copies[name]} in the top)", block_cells, block_slvt))
        total_cells += copies[name] * block_cells
        total_slvt += copies[name] * block_slvt

    for name, level_cells, level_slvt in levels:
        if level_cells == 0:
            print(f"{name}: no kit cells found", file=sys.stderr)
            failed += 1
            continue
        share, line = share_line(name, level_slvt, level_cells, limit)
        print(line)
        failed += share > limit
    if total_cells:
        print(f"whole design: {total_slvt} of {total_cells} cells SLVT, "
              f"{100.0 * total_slvt / total_cells:.1f}%")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest SLVT share in percent (default 25)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    args = parser.parse_args()

    if not 0 <= args.limit <= 100:
        parser.error(f"limit must lie in [0, 100], got {args.limit}")
    blocks = {}
    for item in args.block:
        name, _, netlist = item.partition("=")
        if not name or not netlist:
            parser.error(f"--block wants MODULE=NETLIST, got {item}")
        blocks[name] = netlist
    try:
        if blocks:
            return check_hierarchy(args.netlist, blocks, args.limit)
        cells, slvt, _ = count_cells(args.netlist)
    except OSError as error:
        print(error, file=sys.stderr)
        return 1
    if cells == 0:
        print(f"{args.netlist}: no kit cells found", file=sys.stderr)
        return 1

    share, line = share_line(args.netlist, slvt, cells, args.limit)
    print(line)
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
