#!/usr/bin/env python3
"""Take the changed nets' wiring from the scratch session's DEF into the
patched DEF, whose other nets keep their wires as they were."""

import argparse
import re
import sys


def net_blocks(path):
    """Net name -> its text in the NETS section, and the file's lines."""
    lines = open(path).read().split("\n")
    blocks = {}
    inside = False
    current = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        if current is None and line.lstrip().startswith("- "):
            current = [line.split()[1], index]
        if current is not None and line.rstrip().endswith(";"):
            blocks[current[0]] = (current[1], index)
            current = None
    return lines, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.nets).read().split() if name]
    patched, patched_blocks = net_blocks(args.patched)
    routed, routed_blocks = net_blocks(args.routed)
    escape = lambda name: re.sub(r"([\[\]/$.])", r"\\\1", name)
    replace = {}
    for name in changed:
        key = name if name in patched_blocks else escape(name)
        if key not in patched_blocks:
            key = next((k for k in patched_blocks if k.replace("\\", "") == name), None)
        if key is None or key not in routed_blocks:
            sys.exit("metal splice: net %s is missing from %s" % (name, args.patched if key is None else args.routed))
        start, end = routed_blocks[key]
        text = routed[start:end + 1]
        pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split("+")[0])
        if len(pins) > 1 and not any("ROUTED" in line for line in text):
            sys.exit("metal splice: the scratch session left net %s unrouted" % name)
        replace[patched_blocks[key][0]] = (patched_blocks[key][1], text)

    output = []
    index = 0
    while index < len(patched):
        if index in replace:
            end, text = replace[index]
            output.extend(text)
            index = end + 1
        else:
            output.append(patched[index])
            index += 1
    open(args.out, "w").write("\n".join(output))
    print("metal splice: %d nets taken from the scratch session" % len(replace))


if __name__ == "__main__":
    main()
