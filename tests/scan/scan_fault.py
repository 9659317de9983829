#!/usr/bin/env python3
"""Copy a netlist with one scan link broken, for showing that the shift check fails.

  swap CHAIN P Q   flops P and Q of the chain (counted from scan_in, from 0)
                   exchange their SI nets
  cut CHAIN P      flop P of the chain loses its SI net
"""

import argparse
import re
import sys


def chain_order(path, index):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("chain "):
                current = int(words[1])
            elif line.startswith("  ") and current == index:
                flops.append(words[0])
    if not flops:
        sys.exit(f"scan fault: no flops of chain {index} in {path}")
    return flops


def statement(text, name):
    """Start and end of an instance's statement."""
    if name.startswith("\\"):
        pattern = re.escape(name) + r"\s+\("
    else:
        pattern = r"(?<![\w$\\])" + re.escape(name) + r"\s+\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit(f"scan fault: {len(matches)} instances named {name}")
    start = matches[0].start()
    return start, text.index(";", start)


SI = re.compile(r"\.SI\(([^)]*)\)")


def scan_input(text, name):
    start, end = statement(text, name)
    match = SI.search(text, start, end)
    if not match:
        sys.exit(f"scan fault: {name} has no SI pin")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains.txt written by scan_bench.py")
    parser.add_argument("out")
    parser.add_argument("fault", nargs="+", help="swap CHAIN P Q, or cut CHAIN P")
    options = parser.parse_args()

    kind, index, *positions = options.fault
    positions = [int(position) for position in positions]
    if (kind, len(positions)) not in (("swap", 2), ("cut", 1)):
        parser.error("the fault is swap CHAIN P Q or cut CHAIN P")
    flops = chain_order(options.chains, int(index))
    names = [flops[position] for position in positions]

    with open(options.netlist) as handle:
        text = handle.read()

    # Edits from the end of the file, so that earlier offsets stay valid
    edits = []
    if kind == "swap":
        first, second = (scan_input(text, name) for name in names)
        edits += [(first.start(1), first.end(1), second.group(1)),
                  (second.start(1), second.end(1), first.group(1))]
    else:
        match = scan_input(text, names[0])
        edits.append((match.start(1), match.end(1), ""))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]

    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"{options.out}: {kind} on chain {index} at {', '.join(names)}")


if __name__ == "__main__":
    main()
