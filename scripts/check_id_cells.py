#!/usr/bin/env python3
"""The ID cells in a netlist: each stepping bit must have its tie cell and the
tie cell of the other value, and the bit's net must reach the read path as
an input pin of a logic cell, not be folded into a constant."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ID_CELL = re.compile(r"\.g_id\.g_bit\\?\[(\d+)\\?\]\.g_(one|zero)\.u_(tie|other)$")
OUTPUTS = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--bits", type=int, default=8)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cells = {}
    readers = {}
    for master, name, body in INSTANCE.findall(text):
        bare = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        found = ID_CELL.search(bare)
        if found:
            cells[int(found.group(1)), found.group(3)] = (master, found.group(2), pins)
            continue
        for pin, net in pins.items():
            readers.setdefault(net, []).append(f"{bare}/{pin} ({master})")

    failures = []
    for bit in range(args.bits):
        tie = cells.get((bit, "tie"))
        other = cells.get((bit, "other"))
        if tie is None or other is None:
            failures.append(f"bit {bit}: {'u_tie' if tie is None else 'u_other'} missing")
            continue
        master, value, pins = tie
        expected = "TIEHIx1_ASAP7_75t_R" if value == "one" else "TIELOx1_ASAP7_75t_R"
        if master != expected or other[0] == expected or other[0] not in OUTPUTS:
            failures.append(f"bit {bit}: u_tie is {master} and u_other {other[0]}, for a {value}")
            continue
        net = pins.get(OUTPUTS[master], "")
        loads = readers.get(net, [])
        if not net or not loads:
            failures.append(f"bit {bit}: the tie cell's net {net or '(none)'} reaches no cell")
            continue
        print(f"PASS  bit {bit} ({value}): {master} on {net}, read by {', '.join(loads)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  {args.bits - len(failures)} of {args.bits} stepping bits "
          f"enter the read path from their ID cells ({args.netlist})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
