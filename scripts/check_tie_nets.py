#!/usr/bin/env python3
"""Layers of the tie nets that a later metal change touches: every net of a
spare cluster's tie cells and of the ID cells must keep to M1 to M3 (cell pins
on M1, wires on M2 and M3), so that connecting a spare or flipping a stepping
bit changes no mask above V2."""

import argparse
import re
import sys
from pathlib import Path

ALLOWED = {"M1", "M2", "M3", "V1", "V2"}
TIE_DRIVER = re.compile(r"^(spare\d+_tie\d+|.*\.g_id\.g_bit\[\d+\]\.g_(one|zero)\.u_(tie|other))$")


def net_blocks(path):
    inside = False
    block = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not inside:
            continue
        if words[:1] == ["-"] and block:
            yield block
            block = []
        block.append(line)
    if not inside:
        sys.exit(f"FAIL  {path}: no NETS section")
    if block:
        yield block


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--vias", help="the layout's via definitions are read from its DEF; "
                        "this names a LEF whose vias the DEF uses without defining them")
    parser.add_argument("--expect-id", type=int, default=0, help="ID cell nets the level must hold")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    via_layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[text.find("\nVIAS"):text.find("END VIAS")], re.S | re.M):
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\w+)", match.group(2)))
        layers |= set(re.findall(r"\+ LAYERS (\w+) (\w+) (\w+)", match.group(2))[0]) if "+ LAYERS" in match.group(2) else set()
        via_layers[match.group(1)] = layers
    if args.vias:
        lef = Path(args.vias).read_text()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", lef, re.S | re.M):
            via_layers.setdefault(match.group(1), set(re.findall(r"LAYER (\w+)", match.group(0))))

    checked = 0
    id_nets = 0
    failures = []
    for block in net_blocks(args.def_file):
        header = " ".join(block)
        name = block[0].split()[1]
        drivers = re.findall(r"\( (\S+) (?:L|H) \)", header)
        drivers = [d.replace("\\", "") for d in drivers if TIE_DRIVER.match(d.replace("\\", ""))]
        if not drivers:
            continue
        checked += 1
        id_nets += any(".g_id." in d for d in drivers)
        used = set()
        unknown = set()
        for line in block:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line):
                used.add(layer)
            for via in re.findall(r"\)\s+([A-Za-z_]\w*)", line):
                if via in ("RECT", "NEW", "MASK", "VIRTUAL"):
                    continue
                stack = re.match(r"^VIA(\d)(\d)", via)
                if via in via_layers:
                    used |= via_layers[via]
                elif stack:
                    used |= {f"M{stack.group(1)}", f"M{stack.group(2)}", f"V{stack.group(1)}"}
                else:
                    unknown.add(via)
        if unknown:
            failures.append(f"{name}: vias without a definition: {', '.join(sorted(unknown))}")
        over = sorted(layer for layer in used if layer not in ALLOWED and re.match(r"^(M|V)\d+$", layer))
        if over:
            failures.append(f"{name} (from {drivers[0]}): on {', '.join(over)}")
    if checked == 0:
        print(f"FAIL  {args.def_file}: no tie net of spares or ID cells found")
        return 1
    if id_nets < args.expect_id:
        failures.append(f"{id_nets} ID cell nets, {args.expect_id} expected")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{'FAIL' if failures else 'PASS'}  {checked} tie nets of spares and ID cells, "
          f"{len(failures)} over M3 or unreadable ({args.def_file})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
