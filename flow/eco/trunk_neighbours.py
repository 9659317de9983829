#!/usr/bin/env python3
"""Nets that a later stage routed beside the clock tree of one clock, by the
coupling that the extraction gives them, and keep-outs along the tree's
wires, for a metal-only stage to route them again away from it."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Routing pitch in DEF units of the layers above the cells' pins, where the
# tree's trunk runs; keep-outs lower down would shut pins in
PITCHES = {"M4": 48, "M5": 48, "M6": 64, "M7": 64}


def read_nets(path):
    """Net name -> (use, pins text, wire segments) from a DEF's NETS section."""
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = text.index("\nEND NETS", start)
    nets = {}
    for block in re.split(r"\n\s*- ", text[start:end]):
        block = block.strip()
        if not block:
            continue
        name = block.split()[0]
        use = "CLOCK" if "+ USE CLOCK" in block else "SIGNAL"
        head, _, routed = block.partition("+ ROUTED")
        segments = []
        for path in re.split(r"\bNEW\b", routed):
            match = re.match(r"\s*(M\d)\s+(.*)", path, re.S)
            if not match:
                continue
            layer = match.group(1)
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", match.group(2)):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if point != previous:
                    segments.append((layer,) + previous + point)
                previous = point
        nets[name] = (use, head, routed, segments)
    return nets


def coupling(path, victims):
    """Coupling capacitance in fF from each other net to the victim nets."""
    names = {}
    found = collections.defaultdict(float)
    current = None
    in_caps = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1][1:], fields[1])
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = current in victims
            elif line.startswith(("*RES", "*END", "*CONN")):
                in_caps = False
            elif in_caps:
                fields = line.split()
                if len(fields) == 4:
                    for node in fields[1:3]:
                        match = re.match(r"\*(\d+):\d+$", node)
                        if match and names.get(match.group(1)) != current:
                            found[names.get(match.group(1), match.group(1))] += 1000 * float(fields[3])
            elif current is None:
                match = re.match(r"^\*(\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="routed DEF of the stage's start")
    parser.add_argument("--before", required=True, help="routed DEF from before the later stage")
    parser.add_argument("--clock", required=True, help="the clock whose tree nets end in its name")
    parser.add_argument("--pitches", type=int, default=3, help="tracks on each side of a tree wire")
    parser.add_argument("--partition", action="append", default=[],
                        help="instance prefix of a partition; tree nets that reach one are left alone")
    parser.add_argument("--spef-start", required=True, help="extraction of the start layout")
    parser.add_argument("--spef-before", required=True, help="extraction of the layout before the later stage")
    parser.add_argument("--rise-ff", type=float, default=0.02,
                        help="coupling to the tree that a net must have gained to be moved")
    parser.add_argument("--nets", required=True, help="output: the nets to route again")
    parser.add_argument("--keepouts", required=True, help="output: LAYER X1 Y1 X2 Y2 in DEF units")
    args = parser.parse_args()

    start = read_nets(args.start)
    before = read_nets(args.before)
    tree = [name for name, (use, *_) in start.items() if use == "CLOCK" and name.endswith(args.clock)]
    if not tree:
        sys.exit("trunk neighbours: no clock net of %s" % args.clock)

    # Only the tree nets that reach the top's own registers alone: delay
    # there moves the top's mean arrival away from the partitions'
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", start[name][1]) for name in tree}
    drives = {instance: name for name in tree for instance, pin in pins[name] if pin == "Y"}
    reached = {}

    def reaches_partition(name):
        if name not in reached:
            reached[name] = False
            for instance, pin in pins[name]:
                if pin == "Y":
                    continue
                if instance in drives and drives[instance] != name:
                    reached[name] = reached[name] or reaches_partition(drives[instance])
                elif any(instance.startswith(prefix) for prefix in args.partition):
                    reached[name] = True
        return reached[name]

    whole_tree = tree
    tree = [name for name in tree if not reaches_partition(name)]
    later = {name for name, net in start.items()
             if net[0] == "SIGNAL" and (name not in before or before[name][2] != net[2])}

    # The moved nets keep away from every wire of the tree, or they add to
    # the branches that the partitions share
    keepouts = []
    for net in sorted(whole_tree):
        for layer, x1, y1, x2, y2 in start[net][3]:
            if layer not in PITCHES:
                continue
            pitch = PITCHES[layer]
            reach = args.pitches * pitch + pitch // 2
            if y1 == y2:
                low, high = min(x1, x2), max(x1, x2)
                keepouts.append((layer, low, y1 - reach, high, y1 + reach))
            elif x1 == x2:
                low, high = min(y1, y2), max(y1, y2)
                keepouts.append((layer, x1 - reach, low, x1 + reach, high))

    # The extraction decides: nets of the later stage whose coupling to
    # those tree nets rose by more than the threshold
    victims = set(tree)
    after = coupling(args.spef_start, victims)
    earlier = coupling(args.spef_before, victims)
    rise = {name: after[name] - earlier.get(name, 0.0) for name in after if name in later}
    beside = {name: value for name, value in rise.items() if value > args.rise_ff}
    print("trunk neighbours: coupling to %d tree nets %.2f fF before, %.2f fF at the start; %.2f fF from the %d nets moved"
          % (len(tree), sum(earlier.values()), sum(after.values()), sum(beside.values()), len(beside)))

    Path(args.nets).write_text("".join("%s\n" % name for name in sorted(beside)))
    Path(args.keepouts).write_text("".join("%s %d %d %d %d\n" % k for k in keepouts))
    print("trunk neighbours: %d keep-outs along %d nets of %s's tree" % (len(keepouts), len(whole_tree), args.clock))
    for name, value in sorted(beside.items(), key=lambda item: -item[1])[:10]:
        print("  %-24s %+6.3f fF" % (name, value))


if __name__ == "__main__":
    main()
