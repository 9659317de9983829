#!/usr/bin/env python3
"""Final DEF and GDS of released revisions against the SHA-256 sums of a release
record. The GDS is summed with its stream dates zeroed, as the record's are."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_hashes import stream_without_dates  # noqa: E402

LEVELS = {"RCK": "rck", "DCK": "dck", "top": "lsc"}
ROW = re.compile(r"^(\d+)\s+(RCK|DCK|top)\s+(\S.*?)\s*$")
SUM = re.compile(r"^[0-9a-f]{64}$")


def read_record(path):
    """Revision and level -> (DEF sum, GDS sum), from the record's layout table."""
    lines = Path(path).read_text().splitlines()
    sums = {}
    for index, line in enumerate(lines):
        match = ROW.match(line)
        if not match:
            continue
        revision, level, value = int(match.group(1)), LEVELS[match.group(2)], match.group(3)
        same = re.match(r"^as revision (\d+)$", value)
        if same:
            source = (int(same.group(1)), level)
            if source not in sums:
                raise ValueError(f"{path}:{index + 1}: revision {revision} {level} refers to a row not above it")
            sums[(revision, level)] = sums[source]
            continue
        gds = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if not SUM.match(value) or not SUM.match(gds):
            raise ValueError(f"{path}:{index + 1}: no DEF and GDS sums for revision {revision} {level}")
        sums[(revision, level)] = (value, gds)
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--record", required=True, help="the release record with the layout sums")
    parser.add_argument("--layout", action="append", required=True, metavar="REVISION:LEVEL=FOLDER",
                        help="a revision, a level (rck, dck, lsc) and the folder of its final layout")
    args = parser.parse_args()

    try:
        record = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = 0
    for item in args.layout:
        match = re.match(r"^(\d+):(rck|dck|lsc)=(.+)$", item)
        if not match:
            print(f"FAIL  not REVISION:LEVEL=FOLDER: {item}")
            return 1
        revision, level, folder = int(match.group(1)), match.group(2), Path(match.group(3))
        if (revision, level) not in record:
            print(f"FAIL  revision {revision} {level}: not in {args.record}")
            failed += 1
            continue
        for suffix, expected in zip(("def", "gds"), record[(revision, level)]):
            path = folder / f"6_final.{suffix}"
            if not path.exists():
                print(f"FAIL  revision {revision} {level}: no {path}")
                failed += 1
                continue
            data = path.read_bytes() if suffix == "def" else stream_without_dates(path)
            found = hashlib.sha256(data).hexdigest()
            status = "PASS" if found == expected else "FAIL"
            failed += status == "FAIL"
            print(f"{status}  revision {revision} {level:3} 6_final.{suffix} {found[:16]}"
                  + ("" if status == "PASS" else f", release record {expected[:16]}"))
    print(f"{'FAIL' if failed else 'PASS'}  {len(args.layout) * 2 - failed} of {len(args.layout) * 2} "
          f"layout files equal release record {args.record}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
