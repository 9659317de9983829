#!/usr/bin/env python3
"""Copy of a placed netlist with one planted fault, to show that the equivalence check fails."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def first_instance(text, master_pattern, accept):
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if not re.match(master_pattern, master) or name.startswith("spare"):
            continue
        pins = dict(PIN.findall(body))
        if accept(pins):
            return match, pins
    return None, None


def swap_pins(text):
    """A1 and B of the first AO21 whose two nets differ change places."""
    match, pins = first_instance(text, r"AO21x", lambda pins: pins.get("A1") != pins.get("B"))
    if match is None:
        sys.exit("no AO21 gate to swap")
    swapped = {"A1": pins["B"], "B": pins["A1"]}
    body = PIN.sub(lambda pin: f".{pin[1]}({swapped.get(pin[1], pin[2])})", match.group(3))
    start, end = match.span(3)
    note = f"pins A1 and B of {match.group(2)} swapped"
    return text[:start] + body + text[end:], note


def drop_inverter(text):
    """The first inverter becomes a buffer, as if it had been taken out of its net."""
    match, _ = first_instance(text, r"INVx", lambda pins: True)
    if match is None:
        sys.exit("no inverter to drop")
    vt = match.group(1).rsplit("_", 1)[1]
    start, end = match.span(1)
    note = f"inverter {match.group(2)} dropped"
    return text[:start] + f"BUFx2_ASAP7_75t_{vt}" + text[end:], note


FAULTS = {"swap": swap_pins, "inverter": drop_inverter}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text, note = FAULTS[args.kind](text)
    with open(args.output, "w") as output:
        output.write(text)
    print(note)


if __name__ == "__main__":
    main()
