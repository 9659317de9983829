#!/usr/bin/env python3
"""Plan a metal-only change: find the registers whose next state differs
between two synthesized netlists, express each difference with nets of the
routed layout, and map that onto the layout's free spare gates.

We simulate the three netlists together on weighted random words, with
registers, partition outputs and ports as the sources, matched by name. A
register has changed when its next state differs between the old and the new
synthesis. The difference must be a single term, a net of the layout or the
AND of two, that sets or clears the old next state. Anything else stops the
plan, which then names what it would need.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORDS = 512
BITS = 64 * WORDS
MASK = (1 << BITS) - 1
SEED = 20261227

# The spare gates that carry a term and its registers' changes
NAND2 = "NAND2x1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
XOR2 = "XOR2x1_ASAP7_75t_R"

# Terms whose slack is asked for, and how deep an XOR may go into a cone
TERM_CHOICES = 12
INJECTION_DEPTH = 12

# Rough delays of the x1 spares at the slow corner, for the plan's choice
XOR_PS = 45.0
TERM_PS = 60.0
PS_PER_UM = 1.5


def read_liberty(paths):
    """Cell name -> (output pin -> Python expression, input pins, flop data pin)."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            body = text[start:index]
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"(?<!_)\bfunction\s*:\s*\"([^\"]*)\"", tail.split("timing")[0])
                if direction and direction.group(1) == "input":
                    inputs.append(pin_name)
                elif function:
                    outputs[pin_name] = function.group(1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            data = None
            state = ()
            if flop:
                data = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                state = (flop.group(1), flop.group(2))
            cells[name] = {"outputs": outputs, "inputs": inputs, "next": data, "state": state}
    return cells


EXPRESSIONS = {}


def evaluate(function, values):
    if function.strip() in ("0", "1"):
        return MASK if function.strip() == "1" else 0
    code = EXPRESSIONS.get(function)
    if code is None:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "p['%s']" % m.group(1), expression)
        code = EXPRESSIONS[function] = compile(expression, function, "eval")
    return eval(code, {}, {"p": values}) & MASK


def read_verilog(path):
    """Instances (name -> master, pin -> net), assigns and ports of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    assigns = []
    inputs = []
    outputs = []
    for statement in re.finditer(r"((?:\\\S+\s|[^;\\])+);", body):
        line = " ".join(statement.group(1).split())
        if not line:
            continue
        word = line.split()[0]
        if word in ("wire", "inout"):
            continue
        if word == "input":
            inputs.extend(expand_declaration(line))
            continue
        if word == "output":
            outputs.extend(expand_declaration(line))
            continue
        if word == "assign":
            target, source = line[len("assign"):].split("=", 1)
            assigns.append((target.strip(), source.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", line)
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = normal(net)
        instances[normal(name)] = (master, connections)
    return instances, assigns, inputs, outputs


def expand_declaration(line):
    names = []
    match = re.match(r"(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.*)$", line)
    high, low, rest = match.groups()
    for name in rest.split(","):
        name = normal(name.strip())
        if high is None:
            names.append(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                names.append("%s[%d]" % (name, bit))
    return names


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, library):
        self.instances, self.assigns, self.inputs, outputs = read_verilog(path)
        self.outputs = set(outputs)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.boxes = []
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                if pins:
                    self.boxes.append(name)
                continue
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["next"]:
                self.registers[name] = master
        # A partition's pins drive the nets that no cell or port drives
        ports = set(self.inputs)
        for name in self.boxes:
            for pin, net in self.instances[name][1].items():
                if net not in self.driver and net not in ports:
                    self.driver[net] = (name, pin)
        self.alias = dict((normal(t), normal(s)) for t, s in self.assigns)

    def register_key(self, name):
        """Registers match across netlists by their RTL name."""
        return re.sub(r"\$_[A-Z0-9_]+$", "", name)

    def keyed_registers(self):
        return {self.register_key(name): name for name in self.registers}

    def simulate(self, sources):
        """Registers hold the value that their D pin took."""
        values = {"1'b0": 0, "1'b1": MASK}
        for net in self.inputs:
            values[net] = sources.get(("port", net), 0)
        self.values = values
        self.inputs_set = set(self.inputs)
        self.cache = {}
        self.supports = {}
        self.sources = sources
        return values

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.cache:
            return self.cache[net]
        if net in self.alias:
            value = self.net(self.alias[net])
            self.cache[net] = value
            return value
        if net not in self.driver:
            self.cache[net] = 0
            return 0
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        cell = self.library.get(master)
        if cell is None:
            value = self.sources[("box", name, pin)]
        elif cell["next"]:
            stored = self.sources[("state", self.register_key(name))]
            held = {p: 0 for p in cell["inputs"]}
            held["D"] = stored
            first = evaluate(cell["next"], held)
            state = {cell["state"][0]: first, cell["state"][1]: ~first & MASK}
            value = evaluate(cell["outputs"][pin], state)
        else:
            self.cache[net] = 0
            inputs = {p: self.net(pins[p]) for p in cell["inputs"] if p in pins}
            value = evaluate(cell["outputs"][pin], inputs)
        self.cache[net] = value
        return value

    def support(self, net):
        """The sources that a net's logic reads."""
        if net in self.supports:
            return self.supports[net]
        self.supports[net] = frozenset()
        if net in self.values:
            found = frozenset([("port", net)]) if net in self.inputs_set else frozenset()
        elif net in self.alias:
            found = self.support(self.alias[net])
        elif net not in self.driver:
            found = frozenset()
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library.get(master)
            if cell is None:
                found = frozenset([("box", name, pin)])
            elif cell["next"]:
                found = frozenset([("state", self.register_key(name))])
            else:
                found = frozenset().union(*[self.support(pins[p]) for p in cell["inputs"] if p in pins])
        self.supports[net] = found
        return found

    def flipped(self, net, key, local):
        """The net's value with one source inverted."""
        if key not in self.support(net):
            return self.net(net)
        if net in local:
            return local[net]
        if net in self.values:
            value = ~self.values[net] & MASK
        elif net in self.alias:
            value = self.flipped(self.alias[net], key, local)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library.get(master)
            if cell is None or cell["next"]:
                value = ~self.net(net) & MASK
            else:
                inputs = {p: self.flipped(pins[p], key, local) for p in cell["inputs"] if p in pins}
                value = evaluate(cell["outputs"][pin], inputs)
        local[net] = value
        return value

    def fanout_registers(self, net):
        """The registers, partitions and ports that a net reaches."""
        reached = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                reached.add(("port", current))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                cell = self.library.get(master)
                if cell is None:
                    reached.add(("box", name))
                elif cell["next"]:
                    reached.add(name)
                else:
                    stack.extend(pins[p] for p in cell["outputs"] if p in pins)
        return reached

    def replaced(self, net, target, value, local):
        """The net's value with another net's value replaced."""
        if net == target:
            return value
        if net in local:
            return local[net]
        if net in self.values or (net not in self.alias and net not in self.driver):
            return self.net(net)
        if net in self.alias:
            result = self.replaced(self.alias[net], target, value, local)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            cell = self.library.get(master)
            if cell is None or cell["next"]:
                return self.net(net)
            inputs = {p: self.replaced(pins[p], target, value, local) for p in cell["inputs"] if p in pins}
            result = evaluate(cell["outputs"][pin], inputs)
        local[net] = result
        return result

    def next_state(self, name):
        """The value that the D pin takes. Scan flops shift only with scan_en
        high, which the change never touches."""
        master, pins = self.instances[name]
        return self.net(pins["D"])


def weighted_word(rng, weight):
    if weight == 0:
        return rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64)
    if weight == 2:
        return rng.getrandbits(64) | rng.getrandbits(64) | rng.getrandbits(64) | rng.getrandbits(64) | rng.getrandbits(64)
    return rng.getrandbits(64)


def source_group(key):
    """Bits of one bus share their weight, so that rare decodes occur."""
    name = key[-1] if key[0] != "box" else key[1] + "/" + key[2]
    return (key[0], re.sub(r"\[\d+\]", "", name))


def read_def_places(path):
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    nets[current] = []
                if current is not None and "(" in stripped and not stripped.startswith("+") and "ROUTED" not in stripped \
                        and "NEW" not in stripped:
                    nets[current].extend((i.replace("\\", ""), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", stripped))
                if stripped.endswith(";"):
                    current = None
    return places, nets


def tcl_word(name):
    return "{%s}" % name


def distance(a, b):
    """Manhattan distance in um between two DEF points."""
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000


def middle(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def pin_places(places, def_nets, net):
    """The places of the cells on a net's pins."""
    return [places[i][1:] for i, _ in def_nets[net] if i in places]


def find_tie_nets(places, def_nets):
    nets = {net for net, pins in def_nets.items()
            if any(places.get(i, ("",))[0].startswith("TIELO") for i, p in pins if p == "L")}
    # Repair buffered the tie nets; their buffers' outputs are ties too
    grown = True
    while grown:
        grown = False
        for net, pins in def_nets.items():
            if net in nets:
                continue
            for instance, pin in pins:
                if pin == "Y" and places.get(instance, ("",))[0].startswith("BUF"):
                    inputs = [n for n, ps in def_nets.items() if (instance, "A") in ps]
                    if inputs and inputs[0] in nets:
                        nets.add(net)
                        grown = True
    return nets


def free_spares(places, def_nets, prefix):
    """Spares with every input on a tie net, by master: (instance, x, y)."""
    tie_nets = find_tie_nets(places, def_nets)
    free = {}
    for instance, (master, x, y) in places.items():
        if not instance.startswith(prefix) or master.startswith("TIELO"):
            continue
        nets = [n for n, ps in def_nets.items() if any(i == instance for i, _ in ps)]
        if nets and all(n in tie_nets for n in nets):
            free.setdefault(master, []).append((instance, x, y))
    return free


def take_spare(free, master, near):
    if not free.get(master):
        sys.exit("metal_patch: no free %s spare is left" % master)
    choice = min(free[master], key=lambda s: (abs(s[1] - near[0]) + abs(s[2] - near[1]), s[0]))
    free[master].remove(choice)
    return choice[0], (choice[1], choice[2])


class Plan:
    """Tcl commands for the edit stage, and the spare pins that they use."""

    def __init__(self, places):
        self.places = places
        self.commands = []
        self.spares = []

    def net(self, name):
        self.commands.append("metal_patch_net %s" % tcl_word(name))
        return name

    def connect(self, instance, pin, net):
        self.commands.append("metal_patch_connect %s %s %s" % (tcl_word(instance), pin, tcl_word(net)))

    def connect_spare(self, instance, pin, net):
        self.connect(instance, pin, net)
        self.spares.append((instance, self.places[instance][0], pin, net))

    def write(self, path, script="flow/eco/metal_patch.py"):
        """The plan, and 5_6_spares.txt beside it."""
        Path(path).write_text("# Generated by %s. Do not edit.\n" % script + "\n".join(self.commands) + "\n")
        Path(path).with_name("5_6_spares.txt").write_text("".join("%s %s %s %s\n" % c for c in self.spares))


def write_report(path, report):
    Path(path).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--layout", required=True, help="routed netlist of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spares", default="spare1_", help="prefix of the spare gates that may carry the change")
    parser.add_argument("--candidates", help="write the nets whose slack the plan needs, and stop")
    parser.add_argument("--slacks", help="the worst setup slack through each of those nets, in ps")
    parser.add_argument("--tcl", help="the plan as Tcl for the layout stage")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_netlists(args):
    """The old and new syntheses and the layout's routed netlist."""
    library = read_liberty(args.lib)
    return Netlist(args.old, library), Netlist(args.new, library), Netlist(args.layout, library)


def draw_sources(netlists):
    keys = set()
    for netlist in netlists:
        keys.update(("port", net) for net in netlist.inputs)
        keys.update(("state", netlist.register_key(name)) for name in netlist.registers)
        for box in netlist.boxes:
            master, pins = netlist.instances[box]
            keys.update(("box", box, pin) for pin, net in pins.items() if netlist.driver.get(net) == (box, pin))
    # Each 64-bit word gives a bus one weight (1/32, 1/2 or 31/32 of ones),
    # which every bit of it takes with draws of its own
    rng = random.Random(SEED)
    groups = sorted({source_group(key) for key in keys})
    weights = {group: [rng.randrange(3) for _ in range(WORDS)] for group in groups}
    sources = {}
    for key in sorted(keys, key=str):
        value = 0
        for word, weight in enumerate(weights[source_group(key)]):
            value |= weighted_word(rng, weight) << (64 * word)
        sources[key] = value
    return sources


def simulate(netlists):
    sources = draw_sources(netlists)
    for netlist in netlists:
        netlist.simulate(sources)


def find_changed_registers(old, new, report):
    """(key, old next state, new next state) of each register that changed."""
    old_keys = old.keyed_registers()
    new_keys = new.keyed_registers()
    if set(old_keys) != set(new_keys):
        sys.exit("metal_patch: the two syntheses have different registers: %s" %
                 sorted(set(old_keys) ^ set(new_keys))[:10])
    changed = []
    for key in sorted(old_keys):
        before = old.next_state(old_keys[key])
        after = new.next_state(new_keys[key])
        if before != after:
            changed.append((key, before, after))
    report.append("registers compared: %d, changed: %d" % (len(old_keys), len(changed)))
    if not changed:
        sys.exit("metal_patch: no register changed")
    return changed


def classify_changes(changed, layout, report):
    """Each change as a set or a clear of the old next state, grouped by the
    patterns on which it occurs: delta -> [(key, register, kind, D net)]."""
    layout_keys = layout.keyed_registers()
    terms = {}
    for key, before, after in changed:
        if key not in layout_keys:
            sys.exit("metal_patch: register %s is not in the layout" % key)
        register = layout_keys[key]
        master, pins = layout.instances[register]
        in_layout = layout.next_state(register)
        if in_layout != before:
            sys.exit("metal_patch: %s differs between the layout and its synthesis" % key)
        delta = before ^ after
        if after & ~before & MASK == delta:
            kind = "set"
        elif before & ~after & MASK == delta:
            kind = "clear"
        else:
            sys.exit("metal_patch: %s both sets and clears; the plan handles one term a register" % key)
        ones = bin(delta).count("1")
        report.append("%s: %s on %d of %d patterns, D net %s" % (key, kind, ones, BITS, pins["D"]))
        if ones < 16:
            sys.exit("metal_patch: %s changes on only %d patterns, too few to find its term" % (key, ones))
        terms.setdefault(delta, []).append((key, register, kind, pins["D"]))
    return terms


def data_nets(netlist, terms):
    names = netlist.keyed_registers()
    return {key: netlist.instances[names[key]][1]["D"]
            for registers in terms.values() for key, _, _, _ in registers}


def find_terms(terms, old, new, layout, places, def_nets, report):
    """Up to TERM_CHOICES terms for each change, nearest first: a net of the
    layout, ("net", net), or the AND of two, ("and", first, second)."""

    # A net that gains a pin is routed again whole, so each of its pins
    # counts as 1 um of distance
    def nearest(net, point):
        points = [places[i][1:] for i, _ in def_nets.get(net, []) if i in places]
        if not points:
            return None
        return min(abs(x - point[0]) + abs(y - point[1]) for x, y in points) + 1000 * len(points)

    supersets = {}
    for net in sorted(layout.driver):
        value = layout.net(net)
        if value != MASK and value and net in def_nets:
            supersets.setdefault(value, []).append(net)
    # A term reads only the sources that the change itself reads. Random
    # words can make a data net look like part of a decode, so each
    # candidate must also keep its value when any other source it reads flips.
    old_d = data_nets(old, terms)
    new_d = data_nets(new, terms)
    valid = {}

    def independent(net, reads):
        if net not in valid:
            base = layout.net(net)
            valid[net] = all(layout.flipped(net, key, {}) == base for key in sorted(layout.support(net) - reads, key=str))
        return valid[net]

    term_choices = {}
    for delta, registers in terms.items():
        reads = set()
        for key, _, _, _ in registers:
            for source in sorted(old.support(old_d[key]) | new.support(new_d[key]), key=str):
                if old.flipped(old_d[key], source, {}) ^ new.flipped(new_d[key], source, {}) != delta:
                    reads.add(source)
        report.append("the change of %s reads %d sources" % (", ".join(k for k, _, _, _ in registers), len(reads)))
        points = [places[r][1:] for _, r, _, _ in registers]
        centre = middle(points)
        choices = []
        for net in supersets.get(delta, []):
            cost = nearest(net, centre)
            if cost is not None:
                choices.append((cost, ("net", net)))
        if not choices:
            values = [v for v in supersets if v & delta == delta]
            for index, first in enumerate(values):
                for second in values[index + 1:]:
                    if first & second != delta:
                        continue
                    for a in supersets[first]:
                        for b in supersets[second]:
                            da, db = nearest(a, centre), nearest(b, centre)
                            if da is not None and db is not None:
                                choices.append((da + db, ("and",) + tuple(sorted((a, b)))))
        if not choices:
            names = ", ".join(key for key, _, _, _ in registers)
            sys.exit("metal_patch: no net or AND of two nets of the layout gives the change of %s" % names)
        choices.sort()
        choices = [c for c in choices if all(independent(net, reads) for net in c[1][1:])]
        if not choices:
            names = ", ".join(key for key, _, _, _ in registers)
            sys.exit("metal_patch: no term of %s reads only what the change reads" % names)
        term_choices[delta] = choices[:TERM_CHOICES]
    return term_choices


def find_injection_points(terms, new, layout, def_nets):
    """Where each register can take its XOR: a net of its next state's cone
    that feeds that register alone, and where D xor term at the net gives the
    new next state. Key -> [(depth, net)], nearest to D first."""
    new_d = data_nets(new, terms)
    injections = {}
    for delta, registers in terms.items():
        for key, register, kind, d_net in registers:
            after = new.net(new_d[key])
            frontier = [(d_net, 0)]
            seen = set()
            found_here = []
            while frontier:
                net, depth = frontier.pop(0)
                if net in seen or net not in layout.driver or depth > INJECTION_DEPTH:
                    continue
                seen.add(net)
                name, pin = layout.driver[net]
                master, pins = layout.instances[name]
                cell = layout.library.get(master)
                if cell is None or cell["next"]:
                    continue
                if layout.fanout_registers(net) == {register} and net in def_nets \
                        and layout.replaced(d_net, net, layout.net(net) ^ delta, {}) == after:
                    found_here.append((depth, net))
                frontier.extend((pins[p], depth + 1) for p in cell["inputs"] if p in pins)
            if not found_here:
                sys.exit("metal_patch: no net of the cone of %s takes the change" % key)
            injections[key] = found_here
    return injections


def write_candidates(path, term_choices, injections):
    nets = set()
    for choices in term_choices.values():
        for _, how in choices:
            nets.update(how[1:])
    for found_here in injections.values():
        nets.update(net for _, net in found_here)
    Path(path).write_text("".join("%s\n" % net for net in sorted(nets)))


def read_slacks(path):
    """Setup slack and arrival in ps of each candidate net."""
    slacks = {}
    arrivals = {}
    for line in Path(path).read_text().split("\n"):
        if line.strip():
            net, slack, arrival = line.split()
            slacks[net] = float(slack)
            arrivals[net] = float(arrival)
    return slacks, arrivals


def nearest_xor(free, points, taken):
    """The free XOR with the least wire to a net's pins, and that wire in um."""
    spare = min([s for s in free.get(XOR2, []) if s[0] not in taken],
                key=lambda s: (sum(distance(p, s[1:]) for p in points), s[0]), default=None)
    if spare is None:
        return None
    wire = sum(distance(p, spare[1:]) for p in points) - distance(points[0], points[-1])
    return spare, wire


def choose_injections(terms, term_choices, injections, free, places, def_nets, slacks, arrivals, report):
    """The term of each change, and each register's injection net and XOR,
    by their estimated setup slack: the data path through the XOR, and the
    term's path from its two nets through its gates and the XOR to the rest
    of the cone."""
    found = {}
    xors = {}
    estimates = {}
    for delta, choices in term_choices.items():
        registers = terms[delta]
        best = None
        for _, how in choices:
            taken = set()
            picks = []
            score = None
            for key, register, kind, d_net in registers:
                options = []
                for depth, net in injections[key]:
                    pick = nearest_xor(free, pin_places(places, def_nets, net), taken)
                    if pick is None:
                        continue
                    spare, wire = pick
                    data = slacks[net] - XOR_PS - PS_PER_UM * wire
                    required = arrivals[net] + slacks[net]
                    term_points = [min(pin_places(places, def_nets, n), key=lambda p: distance(p, spare[1:]))
                                   for n in how[1:]]
                    gate_point = middle(term_points + [spare[1:]])
                    term_wire = sum(distance(p, gate_point) for p in term_points) + distance(gate_point, spare[1:])
                    term_arrival = max(arrivals[n] for n in how[1:]) + TERM_PS + XOR_PS + PS_PER_UM * term_wire
                    options.append((min(data, required - term_arrival), -depth, net, spare, gate_point))
                if not options:
                    sys.exit("metal_patch: no free XOR spare for %s" % key)
                option = max(options, key=lambda o: (o[0], o[1], o[2]))
                taken.add(option[3][0])
                picks.append((key, option))
                score = option[0] if score is None else min(score, option[0])
            if best is None or score > best[0]:
                best = (score, how, picks)
        score, how, picks = best
        found[delta] = how
        report.append("term of %s: %d choices, %s" %
                      (", ".join(key for key, _, _, _ in registers), len(choices), " & ".join(how[1:])))
        for key, (estimate, depth, net, spare, gate_point) in picks:
            xors[key] = (net, spare[0])
            estimates[key] = gate_point
            report.append("%s: XOR %s at %s (depth %d, %.1f ps of slack before), %.1f ps estimated" %
                          (key, spare[0], net, -depth, slacks[net], estimate))
    return found, xors, estimates


def ahead_of_hold_buffers(layout, d_net):
    """The net ahead of the hold buffers that drive d_net alone, if any."""
    ahead = d_net
    while ahead in layout.driver and len(layout.loads.get(ahead, [])) == 1:
        name, pin = layout.driver[ahead]
        if not name.startswith("hold") or not layout.instances[name][0].startswith("BUF"):
            break
        ahead = layout.instances[name][1]["A"]
    return ahead


def map_to_spares(terms, found, xors, estimates, free, places, layout, report):
    """The change is the term itself, D xor term, since the term is high only
    where the new next state differs from the old. Each register takes an XOR
    beside it, so that one gate is added to its path, and the term is made
    once between them."""
    plan = Plan(places)
    gates = 0
    for number, (delta, registers) in enumerate(sorted(terms.items(), key=lambda item: item[1][0][0])):
        how = found[delta]
        placed = []
        for key, register, kind, d_net in registers:
            net, gate = xors[key]
            free[XOR2] = [s for s in free[XOR2] if s[0] != gate]
            placed.append((key, register, kind, net, gate, places[gate][1:]))
        near = middle([estimates[x[0]] for x in placed])

        # Term
        if how[0] == "net":
            term = how[1]
        else:
            inverse = plan.net("metal_patch_term%d_n" % number)
            term = plan.net("metal_patch_term%d" % number)
            first, _ = take_spare(free, NAND2, near)
            plan.connect_spare(first, "A", how[1])
            plan.connect_spare(first, "B", how[2])
            plan.connect_spare(first, "Y", inverse)
            second, _ = take_spare(free, INV, near)
            plan.connect_spare(second, "A", inverse)
            plan.connect_spare(second, "Y", term)
            gates += 2
            report.append("term %d: %s & %s on %s and %s" % (number, how[1], how[2], first, second))

        # XOR of each register
        for key, register, kind, net, gate, place in placed:
            bit = re.sub(r"\W+", "_", key).strip("_")
            changed_net = plan.net("metal_patch_%s" % bit)
            for instance, pin in sorted(layout.loads.get(net, [])):
                plan.connect(instance, pin, changed_net)
            plan.connect_spare(gate, "A", net)
            plan.connect_spare(gate, "B", term)
            plan.connect_spare(gate, "Y", changed_net)
            gates += 1
            report.append("%s: %s by %s at %s -> %s" % (key, kind, gate, net, changed_net))

            # Hold repair put buffers in front of some registers. The XOR
            # adds about as much delay to every path there, so the register
            # takes the net ahead of them; they stay, with no load.
            d_net = layout.instances[register][1]["D"]
            ahead = ahead_of_hold_buffers(layout, d_net)
            if ahead != d_net and ahead != changed_net:
                plan.connect(register, "D", ahead)
                report.append("%s: D from %s, ahead of the hold buffers on %s" % (key, ahead, d_net))
    report.append("spare gates used: %d" % gates)
    return plan


def main():
    sys.setrecursionlimit(200000)
    args = parse_arguments()
    old, new, layout = read_netlists(args)
    report = []

    simulate((old, new, layout))
    changed = find_changed_registers(old, new, report)
    terms = classify_changes(changed, layout, report)

    places, def_nets = read_def_places(args.def_file)
    term_choices = find_terms(terms, old, new, layout, places, def_nets, report)
    injections = find_injection_points(terms, new, layout, def_nets)
    if args.candidates:
        write_candidates(args.candidates, term_choices, injections)
        write_report(args.report, report)
        return

    if not args.slacks or not args.tcl:
        sys.exit("metal_patch: --slacks and --tcl are needed for the plan")
    slacks, arrivals = read_slacks(args.slacks)
    free = free_spares(places, def_nets, args.spares)
    report.append("free spares: " + ", ".join("%s %d" % (m, len(v)) for m, v in sorted(free.items())))
    found, xors, estimates = choose_injections(terms, term_choices, injections, free, places, def_nets,
                                               slacks, arrivals, report)
    plan = map_to_spares(terms, found, xors, estimates, free, places, layout, report)
    plan.write(args.tcl)
    write_report(args.report, report)


if __name__ == "__main__":
    main()
