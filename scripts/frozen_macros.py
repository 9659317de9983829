#!/usr/bin/env python3
"""Memory and partition placement of a later change against its start layout."""

import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*)$')
PLACED = re.compile(r'\+\s+(FIXED|PLACED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def macros(path, masters):
    found = {}
    in_components = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if match:
                entry = [match.group(1), match.group(2), match.group(3)]
            elif entry is not None:
                entry[2] += ' ' + line.strip()
            if entry is not None and entry[2].rstrip().endswith(';'):
                name, master, rest = entry
                entry = None
                if master not in masters:
                    continue
                place = PLACED.search(rest)
                if not place:
                    raise SystemExit(f'{path}: {name} ({master}) has no placement')
                found[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    if not in_components:
        raise SystemExit(f'{path}: no COMPONENTS section')
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--master', action='append', required=True)
    args = parser.parse_args()

    start = macros(args.start, set(args.master))
    final = macros(args.final, set(args.master))
    if not start:
        print(f'FAIL  no instance of {", ".join(args.master)} in {args.start}')
        return 1

    faults = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            faults.append(f'{name}: removed')
        elif name not in start:
            faults.append(f'{name}: added')
        elif start[name] != final[name]:
            faults.append(f'{name}: {start[name][1:]} -> {final[name][1:]}')
    for fault in faults:
        print(f'  {fault}')
    verdict = 'FAIL' if faults else 'PASS'
    print(f'{verdict}  frozen macros: {len(start)} in the start layout, {len(faults)} changed')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
