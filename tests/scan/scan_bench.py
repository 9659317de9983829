#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write the shift bench's tables."""

import argparse
import glob
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<space>\s+)
  | (?P<punct>.)
""", re.VERBOSE | re.DOTALL)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

SCAN_FLOP = re.compile(r"SDFH")
PASSING = re.compile(r"(BUF|HB|CKBUF)")
INVERTING = re.compile(r"(INV|CKINV)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
KIT_VT = "_ASAP7_75t_R"
OTHER_VTS = ("L", "SL")

# Held in shift where the constraints leave them free
RESET = re.compile(r"rst_n$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "escaped":
            body = match.group("escaped")
            yield "ident", body if PLAIN_NAME.match(body) else "\\" + body
        else:
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, msb, lsb), msb None for a scalar
        self.ranges = {}     # name -> (msb, lsb) of every vector
        self.instances = {}  # name -> (cell, {pin bit: net})
        self.aliases = {}

    def bits(self, name):
        """Bits of a net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(value for _, value in self.items[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        if self.position >= len(self.items):
            return None, None
        return self.items[self.position]

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("unexpected end")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != "number" or "'" in value:
            self.fail("expected a number")
        self.position += 1
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            elif kind == "ident":
                self.instance(module)
            else:
                self.fail("unknown statement")

    def declaration(self, module):
        direction = self.take()
        if direction != "wire" and self.peek()[1] == "wire":
            self.take()
        span = self.range()
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if direction != "wire":
                module.ports[name] = (direction, *(span or (None, None)))
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d+)'[sS]?([bB])([01xXzZ_]+)$", value)
            if not match or int(match.group(1)) != len(match.group(3).replace("_", "")):
                self.fail(f"constant {value} is not a sized binary value")
            return [f"'{bit}" for bit in match.group(3).replace("_", "")]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            for target, source in zip(left, right):
                module.aliases[target] = source
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.fail("parameters on an instance")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


def connect(module, definitions):
    """Bit-level pin map of every instance, and the loads of every net."""
    loads = {}
    for name, (cell, pins) in module.instances.items():
        bitwise = {}
        inner = definitions.get(cell)
        for pin, bits in pins.items():
            if inner is not None and pin in inner.ports:
                formal = inner.bits(pin)
                if len(bits) not in (0, len(formal)):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                       f"{cell} has {len(formal)}")
            elif len(bits) <= 1:
                formal = [pin]
            else:
                formal = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            for formal_bit, net in zip(formal, bits):
                net = module.find(net)
                bitwise[formal_bit] = net
                loads.setdefault(net, []).append((name, formal_bit))
        module.instances[name] = (cell, bitwise)
    module.loads = loads
    module.out_ports = {}
    for port, (direction, _, _) in module.ports.items():
        if direction == "output":
            for bit in module.bits(port):
                module.out_ports.setdefault(module.find(bit), []).append(bit)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []       # instance paths in shift order
        self.length = 0
        self.inversions = 0
        self.partitions = []  # (instance, chain) passed through
        self.error = ""
        self.complete = False


def endpoints(module, definitions, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in module.out_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, None, inversions))
        for instance, pin in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", instance, None, inversions))
            elif cell in definitions:
                match = re.match(r"scan_in\[(\d+)\]$", pin)
                if match:
                    found.append(("partition", instance, int(match.group(1)), inversions))
            elif pin == "A" and (PASSING.match(cell) or INVERTING.match(cell)):
                if "Y" in pins:
                    stack.append((pins["Y"], inversions + bool(INVERTING.match(cell))))
    return found


def trace(module, definitions, inner_chains, index):
    chain = Chain(index)
    start = f"scan_in[{index}]"
    if "scan_in" not in module.ports or start not in module.bits("scan_in"):
        chain.error = f"{module.name} has no port {start}"
        return chain
    net = module.find(start)
    visited = set()
    while True:
        found = endpoints(module, definitions, net)
        if len(found) != 1:
            where = chain.flops[-1] if chain.flops else start
            if not found:
                chain.error = f"chain stops after {where}"
            else:
                names = ", ".join(item[1] for item in found[:4])
                chain.error = f"{where} feeds {len(found)} scan inputs ({names})"
            return chain
        kind, name, inner_index, inversions = found[0]
        chain.inversions += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain.error = f"chain ends on {name}"
            else:
                chain.complete = True
            return chain
        if name in visited:
            chain.error = f"chain loops at {name}"
            return chain
        visited.add(name)
        cell, pins = module.instances[name]
        if kind == "flop":
            chain.flops.append(name)
            chain.length += 1
            chain.inversions += 1
            net = pins.get("QN")
        else:
            inner = inner_chains.get((cell, inner_index))
            if inner is None or inner.error:
                chain.error = f"{name} chain {inner_index} is not traced"
                return chain
            chain.partitions.append((name, inner_index))
            chain.flops += [f"{name}.{flop}" for flop in inner.flops]
            chain.length += inner.length
            chain.inversions += inner.inversions
            net = pins.get(f"scan_out[{inner_index}]")
        if net is None:
            chain.error = f"{name} drives no net"
            return chain


def read_report(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise NetlistError(f"{path}: no chain report header")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\.\. (\S+)\s*$", line)
        if not match:
            raise NetlistError(f"{path}: unparsed line '{line}'")
        index, clock, length, first, last = match.groups()
        rows.append({"index": int(index), "clock": clock, "length": int(length),
                     "first": first.replace("\\", ""), "last": last.replace("\\", "")})
    if not rows:
        raise NetlistError(f"{path}: no chains")
    return rows


CASE_STUBS = r"""
proc unknown {args} { return "" }
proc get_ports {args} {
    set names {}
    foreach word $args {
        if {[string index $word 0] ne "-"} { lappend names $word }
    }
    if {[lsearch -exact $args -filter] >= 0} { return "" }
    return $names
}
proc get_pins {args} { return [list "pin:$args"] }
proc get_clocks {args} { return "" }
proc all_inputs {args} { return "" }
proc all_outputs {args} { return "" }
proc create_clock {args} {
    set name ""
    set index [lsearch -exact $args -name]
    if {$index >= 0} { set name [lindex $args [expr {$index + 1}]] }
    foreach port [lindex $args end] {
        if {$name eq ""} { set name $port }
        puts "clock $name $port"
    }
}
proc set_case_analysis {value objects} {
    foreach object $objects { puts "case $object $value" }
}
source [lindex $argv 0]
"""


def shift_constraints(sdc):
    """Clock ports and case values that the shift constraints set."""
    result = subprocess.run(["tclsh", "/dev/stdin", sdc], input=CASE_STUBS,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"{sdc}: {result.stderr.strip() or 'tclsh failed'}")
    clocks, cases = {}, {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = words[2]
        elif len(words) == 3 and words[0] == "case":
            if words[1].startswith("pin:"):
                raise NetlistError(f"{sdc}: case analysis on a pin ({words[1][4:]})")
            cases[words[1]] = words[2]
        else:
            raise NetlistError(f"{sdc}: unparsed output '{line}'")
    return clocks, cases


def rtl_partition_chains(path, instances):
    """(instance, inner chain) of each top chain that the RTL passes through a partition."""
    with open(path) as handle:
        text = handle.read()
    mapping = {}
    for instance in instances:
        block = re.search(rf"\b{re.escape(instance)}\s*\((.*?)\);", text, re.DOTALL)
        if not block:
            raise NetlistError(f"{path}: no instance {instance}")
        ports = {}
        for port in ("scan_in", "scan_out"):
            match = re.search(rf"\.{port}\s*\(\s*{port}\[(\d+):(\d+)\]\s*\)", block.group(1))
            if not match:
                raise NetlistError(f"{path}: {instance}.{port} is not a slice of {port}")
            ports[port] = (int(match.group(1)), int(match.group(2)))
        if ports["scan_in"] != ports["scan_out"]:
            raise NetlistError(f"{path}: {instance} takes scan_in and scan_out from different bits")
        msb, lsb = ports["scan_in"]
        for bit in range(lsb, msb + 1):
            mapping[bit] = (instance, bit - lsb)
    return mapping


def cell_models(kit_dir, out_dir, needed):
    """The kit's models, copied under the other Vt names, and empty physical cells."""
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not kit_files:
        raise NetlistError(f"no cell models in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)
    files = list(kit_files)
    defined = set()
    for path in kit_files:
        with open(path) as handle:
            text = handle.read()
        names = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
        defined.update(names)
        for vt in OTHER_VTS:
            copy = os.path.join(out_dir, os.path.basename(path).replace("_RVT_", f"_{vt}VT_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(rf"{KIT_VT}\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
            defined.update(name.replace(KIT_VT, f"_ASAP7_75t_{vt}") for name in names)
    empty = sorted(cell for cell in needed - defined if PHYSICAL.match(cell))
    missing = sorted(cell for cell in needed - defined if not PHYSICAL.match(cell))
    if empty:
        path = os.path.join(out_dir, "physical_cells.v")
        with open(path, "w") as handle:
            for cell in empty:
                handle.write(f"module {cell};\nendmodule\n")
        files.append(path)
    return files, missing


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def trace_level(level, top, partitions, reports, own_rows, rtl):
    """Chains of the level in index order, with the flops that no chain reaches."""
    inner_chains = {}
    orphans = {}
    for name, module in partitions.items():
        for row in reports[name]:
            inner_chains[(name, row["index"])] = trace(module, {}, {}, row["index"])
        chained = {flop for (owner, _), chain in inner_chains.items() if owner == name
                   for flop in chain.flops}
        orphans[name] = sorted(i for i, (cell, _) in module.instances.items()
                               if SCAN_FLOP.match(cell) and i not in chained)

    # A partition's chain counts at the top under the scan bit that the RTL gives it
    rows = []
    mapping = {}
    if partitions:
        instances = [i for i, (cell, _) in top.instances.items() if cell in partitions]
        mapping = rtl_partition_chains(rtl, instances)
        for bit, (instance, inner) in sorted(mapping.items()):
            cell = top.instances[instance][0]
            match = [row for row in reports[cell] if row["index"] == inner]
            if not match:
                raise NetlistError(f"no chain {inner} in the {cell} report")
            rows.append(dict(match[0], index=bit, first=f"{instance}.{match[0]['first']}",
                             last=f"{instance}.{match[0]['last']}"))
    rows = sorted(rows + own_rows, key=lambda row: row["index"])

    indexes = [row["index"] for row in rows]
    if len(set(indexes)) != len(indexes):
        raise NetlistError("a chain index is given twice")
    for port in ("scan_in", "scan_out"):
        if port not in top.ports or top.ports[port][2] not in (None, 0):
            raise NetlistError(f"{level}: no port {port} counted from bit 0")
    if len(top.bits("scan_in")) != len(top.bits("scan_out")):
        raise NetlistError(f"{level}: scan_in and scan_out differ in width")
    ports = {int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in top.bits("scan_in")}
    if set(indexes) != ports:
        raise NetlistError(f"the reports list chains {indexes}, {level} has scan_in bits {sorted(ports)}")

    for row in rows:
        chain = trace(top, partitions, inner_chains, row["index"])
        row["chain"] = chain
        if chain.error:
            continue
        expected = [mapping[row["index"]]] if row["index"] in mapping else []
        ends = (chain.flops[0].replace("\\", ""), chain.flops[-1].replace("\\", "")) \
            if chain.flops else None
        if chain.partitions != expected:
            chain.error = f"passes through {chain.partitions or 'no partition'}, RTL says {expected or 'none'}"
        elif chain.length != row["length"]:
            chain.error = f"{chain.length} flops in the netlist"
        elif ends != (row["first"], row["last"]):
            chain.error = f"runs {chain.flops[0]} ... {chain.flops[-1]}, not as reported"
    chained = {flop for row in rows for flop in row["chain"].flops}
    orphans[level] = sorted(i for i, (cell, _) in top.instances.items()
                            if SCAN_FLOP.match(cell) and i not in chained)
    return rows, orphans


def dut_ports(level, top, sdc, clock_names):
    """Connections of the design in shift, and the ports held at other than 0."""
    clocks, cases = shift_constraints(sdc)
    for name in clock_names:
        if name not in clocks:
            raise NetlistError(f"{sdc}: no clock {name} in shift")
    for port, value in (("scan_en", "1"), ("test_mode", "1")):
        if port in top.ports and cases.get(port) != value:
            raise NetlistError(f"{sdc}: {port} is not held at {value} in shift")
    for port in cases:
        if port not in top.ports:
            raise NetlistError(f"{sdc}: case analysis on {port}, which {level} lacks")
    clock_ports = [clocks[name] for name in clock_names]

    connections = []
    held = {}
    for port, (direction, msb, lsb) in top.ports.items():
        if port in clock_ports:
            connections.append(f".{port}(clock[{clock_ports.index(port)}])")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif direction == "input":
            if port in cases:
                value = cases[port]
            elif RESET.search(port):
                value = "1"
            else:
                value = "0"
            bits = len(top.bits(port))
            connections.append(f".{port}({{{bits}{{1'b{value}}}}})")
            if value != "0" or port in cases:
                held[port] = value
        else:
            raise NetlistError(f"{level}: inout port {port}")
    return connections, held


def write_bench(out, level, rows, orphans, clock_names, connections):
    longest = max(max(row["length"], row["chain"].length) for row in rows)
    with open(os.path.join(out, "scan_sizes.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(rows)};\n"
                     f"localparam int CLOCKS = {len(clock_names)};\n"
                     f"localparam int PORT_BITS = {len(rows)};\n"
                     f"localparam int MAX_CYCLES = {2 * longest + 20};\n"
                     f"localparam string LEVEL = {sv_string(level)};\n")

    with open(os.path.join(out, "scan_table.svh"), "w") as handle:
        handle.write("function automatic void load_table();\n")
        for number, name in enumerate(clock_names):
            handle.write(f"  clock_name[{number}] = {sv_string(name)};\n")
        for number, row in enumerate(rows):
            chain = row["chain"]
            inverts = chain.inversions % 2 if chain.complete else -1
            handle.write(f"  chain_port[{number}] = {row['index']}; "
                         f"chain_clock[{number}] = {clock_names.index(row['clock'])}; "
                         f"chain_length[{number}] = {row['length']}; "
                         f"chain_inverts[{number}] = {inverts}; "
                         f"chain_note[{number}] = {sv_string(chain.error)};\n")
        handle.write(f"  orphan_flops = {sum(len(names) for names in orphans.values())};\n"
                     "endfunction\n")

    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write(f"{level} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    # Chain orders, for the fault copies and for reading a failure
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for row in rows:
            chain = row["chain"]
            handle.write(f"chain {row['index']} {row['clock']} {chain.length} "
                         f"inversions {chain.inversions} {chain.error or 'ok'}\n")
            for flop in chain.flops:
                handle.write(f"  {flop}\n")
        for owner, names in orphans.items():
            for name in names:
                handle.write(f"orphan {owner} {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST,REPORT")
    parser.add_argument("--rtl", help="top RTL that connects the partitions' chains")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--cells-out", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlists = [options.netlist]
    reports = {}
    for item in options.partition:
        name, paths = item.split("=", 1)
        netlist, report = paths.split(",", 1)
        netlists.append(netlist)
        reports[name] = read_report(report)

    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    for name in [options.level, *reports]:
        if name not in modules:
            raise NetlistError(f"no module {name} in {', '.join(netlists)}")
    for module in modules.values():
        connect(module, modules)
    top = modules[options.level]
    partitions = {name: modules[name] for name in reports}

    rows, orphans = trace_level(options.level, top, partitions, reports,
                                read_report(options.report), options.rtl)
    clock_names = sorted({row["clock"] for row in rows})
    connections, held = dut_ports(options.level, top, options.sdc, clock_names)

    # Models of every cell, macro and partition the netlists use
    cells = {cell for module in modules.values() for cell, _ in module.instances.values()}
    cells -= set(modules)
    macros = {}
    for path in options.macro_models:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE):
                macros[name] = path
    models, missing = cell_models(options.cell_models, options.cells_out, cells - set(macros))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    models += sorted({macros[cell] for cell in cells & set(macros)})

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        for path in models + netlists:
            handle.write(os.path.abspath(path) + "\n")
    write_bench(options.out, options.level, rows, orphans, clock_names, connections)

    print(f"{options.level}: {len(rows)} chains, clocks {' '.join(clock_names)}, "
          f"held {' '.join(f'{port}={value}' for port, value in sorted(held.items()))}")
    for row in rows:
        chain = row["chain"]
        state = chain.error or ("inverting" if chain.inversions % 2 else "not inverting")
        print(f"trace {row['index']:2d} {chain.length:5d} flops, {state}")
    for owner, names in orphans.items():
        if names:
            print(f"{owner}: {len(names)} scan flops in no chain, first {names[0]}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan bench: {error}", file=sys.stderr)
        sys.exit(1)
