#!/usr/bin/env python3
"""SHA-256 of each level's final DEF and GDS. A GDS stream holds the time at
which it was written (BGNLIB and BGNSTR), so its hash is taken with those
dates zeroed; everything else must be equal byte for byte."""

import argparse
import hashlib
import sys
from pathlib import Path

DATED = {0x0102, 0x0502}


def stream_without_dates(path):
    data = bytearray(Path(path).read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4:
            raise ValueError(f"{path}: bad record at byte {offset}")
        if kind in DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:
            break
    return bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--layout", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level and the folder of its final layout")
    parser.add_argument("--against", help="a file that this script wrote for another build")
    args = parser.parse_args()

    lines = []
    for item in args.layout:
        level, folder = item.split("=", 1)
        for suffix in ("def", "gds"):
            path = Path(folder) / f"6_final.{suffix}"
            if not path.exists():
                sys.exit(f"FAIL  no {path}")
            data = path.read_bytes() if suffix == "def" else stream_without_dates(path)
            lines.append(f"{level} 6_final.{suffix} {hashlib.sha256(data).hexdigest()}")
    print("\n".join(lines))
    if args.against:
        other = dict((" ".join(l.split()[:2]), l.split()[2]) for l in Path(args.against).read_text().split("\n")
                     if l and not l.startswith(("#", "PASS", "FAIL")))
        differ = [l for l in lines if other.get(" ".join(l.split()[:2])) != l.split()[2]]
        if differ:
            print("FAIL  %d of %d differ from %s: %s" % (len(differ), len(lines), args.against,
                                                      ", ".join(" ".join(l.split()[:2]) for l in differ)))
            sys.exit(1)
        print(f"PASS  all {len(lines)} equal those of {args.against}")


if __name__ == "__main__":
    main()
