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


# Escaped names end in a space of their own, so the gap before the pins can be two
NAMED_INSTANCE = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
FLOP = re.compile(r"(SDF|DFF)\w*x")
OUTPUTS = ("Y", "CON", "SN")
DEPTH = 8
BIT = re.compile(r"^(.*)\[(\d+)\](\$.*)?$")


def bare(name):
    return name.strip().lstrip("\\").strip()


def read_spares(path):
    """Lines INSTANCE MASTER PIN NET, one for each spare pin that the change connected."""
    pins = []
    with open(path) as spares:
        for line in spares:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                sys.exit(f"{path}: not INSTANCE MASTER PIN NET: {line.strip()}")
            pins.append(fields)
    return pins


def miswire_spare(text, spares):
    """The register that a spare's output feeds takes the D net of the next bit of its bus."""
    flops = {}
    fanout = {}
    for match in NAMED_INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if FLOP.match(master) and "D" in pins:
            flops[bare(name)] = (match, pins)
            continue
        outputs = [bare(net) for pin, net in pins.items() if pin in OUTPUTS]
        for pin, net in pins.items():
            if pin not in OUTPUTS and "{" not in net:
                fanout.setdefault(bare(net), []).extend(outputs)
    by_d_net = {}
    for name, (_, pins) in flops.items():
        by_d_net.setdefault(bare(pins["D"]), []).append(name)

    # A spare that feeds a gate in front of the register, rather than its D
    # pin, is followed forward through a few gates to the nearest register.
    def nearest_register(net):
        level, seen = [net], {net}
        for _ in range(DEPTH):
            found = sorted(name for net in level for name in by_d_net.get(net, []))
            if found:
                return found[0]
            level = [out for net in level for out in fanout.get(net, []) if out not in seen]
            seen.update(level)
        return None

    register = spare = None
    for instance, _, pin, net in spares:
        if pin == "Y":
            register = nearest_register(bare(net))
            if register is not None:
                spare = bare(instance)
                break
    if register is None:
        sys.exit("no register is fed by a spare's output")

    bit = BIT.match(register)
    if bit is None:
        sys.exit(f"register {register} is not a bit of a bus")
    neighbour = None
    for step in (1, -1):
        wanted = f"{bit[1]}[{int(bit[2]) + step}]"
        names = [name for name in flops if name == wanted or name.startswith(wanted + "$")]
        if names:
            neighbour = names[0]
            break
    if neighbour is None:
        sys.exit(f"register {register} has no neighbour in its bus")

    first, first_pins = flops[register]
    second, second_pins = flops[neighbour]
    if bare(first_pins["D"]) == bare(second_pins["D"]):
        sys.exit(f"registers {register} and {neighbour} share their D net")

    # The later instance is edited first, so that the earlier one keeps its place
    edits = [(first, second_pins["D"]), (second, first_pins["D"])]
    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        body = PIN.sub(lambda pin: f".D({net})" if pin[1] == "D" else pin[0], match.group(3))
        start, end = match.span(3)
        text = text[:start] + body + text[end:]
    note = f"D nets of {register} (after spare {spare}) and {neighbour} swapped"
    return text, note


ID_CELL = re.compile(r"\.g_bit\[(\d+)\]\.g_(one|zero)\.u_(tie|other)$")
TIE_OUTPUTS = ("H", "L")
DECLARATION = re.compile(r"^\s*wire\b", re.MULTILINE)


def miswire_id_bit(text):
    """The loads of the lowest stepping bit read from its u_other go back to the bit's u_tie."""
    cells = {}
    loads = {}
    for match in NAMED_INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cell = ID_CELL.search(bare(name))
        if cell:
            cells[int(cell[1]), cell[3]] = (match, pins)
            continue
        for pin, net in pins.items():
            if net.strip() and "{" not in net:
                loads.setdefault(bare(net), []).append((match, pin))

    def output(key):
        match, pins = cells[key]
        pin = next((pin for pin in TIE_OUTPUTS if pin in pins), None)
        if pin is None:
            sys.exit(f"{bare(match.group(2))} has no tie output")
        return match, pin, bare(pins[pin])

    for bit in range(8):
        if (bit, "tie") not in cells or (bit, "other") not in cells:
            sys.exit(f"stepping bit {bit} has no u_tie and u_other pair")
        _, _, other_net = output((bit, "other"))
        if other_net and loads.get(other_net):
            break
    else:
        sys.exit("no stepping bit is read from its u_other")

    # Every pin that reads the bit goes back, since a gate may take it on two
    # pins (an AO332 on B2 and B3), where one pin alone changes nothing
    tie, tie_pin, tie_net = output((bit, "tie"))
    edits = {}
    for load, load_pin in loads[other_net]:
        edits.setdefault(load.start(), (load, {}))[1][load_pin] = tie_net or "trial_fault_tie"
    if not tie_net:
        edits.setdefault(tie.start(), (tie, {}))[1][tie_pin] = "trial_fault_tie"

    # The later instance is edited first, so that the earlier one keeps its place
    for _, (match, moved) in sorted(edits.items(), reverse=True):
        body = PIN.sub(lambda pin: f".{pin[1]}(\\{moved[pin[1]]} )" if pin[1] in moved else pin[0], match.group(3))
        start, end = match.span(3)
        text = text[:start] + body + text[end:]
    if not tie_net:
        declaration = DECLARATION.search(text)
        if declaration is None:
            sys.exit("no wire declaration to add the tie net after")
        text = text[:declaration.start()] + " wire trial_fault_tie;\n" + text[declaration.start():]
    pins = ", ".join(f"{bare(load.group(2))}/{load_pin}" for load, load_pin in loads[other_net])
    note = f"{pins} of stepping bit {bit} moved from {other_net} back to {tie_net or 'its u_tie'}"
    return text, note


FAULTS = {"swap": swap_pins, "inverter": drop_inverter, "spare": miswire_spare, "id_bit": miswire_id_bit}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--spares", help="spare pins that the change connected (kind spare)")
    args = parser.parse_args()
    if args.kind == "spare" and not args.spares:
        parser.error("kind spare needs --spares")

    with open(args.netlist) as source:
        text = source.read()
    if args.kind == "spare":
        text, note = miswire_spare(text, read_spares(args.spares))
    else:
        text, note = FAULTS[args.kind](text)
    with open(args.output, "w") as output:
        output.write(text)
    print(note)


if __name__ == "__main__":
    main()
