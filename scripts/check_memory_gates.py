#!/usr/bin/env python3
"""Every memory clock pin is driven by a clock gate of its own, standing
beside the pin."""

import argparse
import math
import re
import sys
from pathlib import Path


def lef_pins(path):
    """Macro name -> {pin: (x, y) centre in um, unrotated}, and size."""
    macros = {}
    text = Path(path).read_text()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
            rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = map(float, rect.groups())
                pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
        macros[macro.group(1)] = (pins, float(size.group(1)), float(size.group(2)))
    return macros


def place(point, origin, orient, width, height):
    x, y = point
    flips = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if orient not in flips:
        sys.exit(f"FAIL  orientation {orient} not handled")
    dx, dy = flips[orient]
    return origin[0] + dx, origin[1] + dy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the memories' LEF")
    parser.add_argument("--clock-pins", default="rclk,wclk,clk")
    parser.add_argument("--max-um", type=float, default=10.0, help="gate origin to pin")
    parser.add_argument("--expect", type=int, required=True, help="memory clock pins of the level")
    args = parser.parse_args()

    memories = {}
    for lef in args.lef:
        memories.update(lef_pins(lef))
    text = Path(args.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Components
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if placed:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(placed.group(1)) / dbu,
                                                       int(placed.group(2)) / dbu, placed.group(3))

    # Nets, as (instance, pin) lists
    failures = []
    checked = 0
    clock_pins = set(args.clock_pins.split(","))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
        connections = [(inst.replace("\\", ""), pin) for inst, pin in
                       re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0])]
        loads = [(inst, pin) for inst, pin in connections
                 if inst in cells and cells[inst][0] in memories and pin in clock_pins]
        if not loads:
            continue
        gates = [inst for inst, pin in connections if pin == "GCLK" and cells.get(inst, ("",))[0].startswith("ICG")]
        for inst, pin in loads:
            checked += 1
            master, x, y, orient = cells[inst]
            pins, width, height = memories[master]
            pin_x, pin_y = place(pins[pin], (x, y), orient, width, height)
            if len(gates) != 1 or len(connections) != 2:
                failures.append(f"{inst}/{pin}: net {match.group(1)} has {len(connections)} pins, "
                                f"{len(gates)} clock gate outputs")
                continue
            _, gate_x, gate_y, _ = cells[gates[0]]
            distance = math.hypot(gate_x - pin_x, gate_y - pin_y)
            status = "ok" if distance <= args.max_um else "FAR"
            print(f"  {inst}/{pin}: {gates[0]} {distance:.1f} um {status}")
            if distance > args.max_um:
                failures.append(f"{inst}/{pin}: gate {gates[0]} {distance:.1f} um away, over {args.max_um}")

    if checked != args.expect:
        failures.append(f"{checked} memory clock pins found, {args.expect} expected")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {args.def_file}: {checked} memory clock pins, each on a gate of its own within {args.max_um} um")


if __name__ == "__main__":
    main()
