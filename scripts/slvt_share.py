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


def count_cells(path):
    """Return (kit cells, SLVT cells) of every module in the netlist."""
    cells = 0
    slvt = 0
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        flavour = KIT_CELL.search(match.group(1))
        if not flavour:
            continue
        cells += 1
        if flavour.group(1) == "SL":
            slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest SLVT share in percent (default 25)")
    args = parser.parse_args()

    if not 0 <= args.limit <= 100:
        parser.error(f"limit must lie in [0, 100], got {args.limit}")
    cells, slvt = count_cells(args.netlist)
    if cells == 0:
        print(f"{args.netlist}: no kit cells found", file=sys.stderr)
        return 1

    share = 100.0 * slvt / cells
    verdict = "ok" if share <= args.limit else "FAIL"
    print(f"{args.netlist}: {slvt} of {cells} cells SLVT, {share:.1f}% (limit {args.limit:g}%) {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
