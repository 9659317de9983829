#!/usr/bin/env python3
"""Static IR drop across the hierarchy: the top's drop at each block instance plus the block's own."""

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
LIMIT_PCT = 3.0
SHARES_PCT = {"block": 1.0, "top": 2.0}
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)


class InputError(Exception):
    pass


def supply_of(run):
    log = Path(run) / "ir" / "VDD.log"
    text = log.read_text()
    match = SUPPLY.search(text)
    if not match:
        raise InputError(f"{log}: no supply voltage line")
    return float(match.group(1))


def drops_by_instance(run, rail, supply):
    """Worst drop in volts at each instance on one rail of a run."""
    path = Path(run) / "ir" / f"{rail}.voltage.csv"
    drops = {}
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [h.strip() for h in header] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                volts = float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: voltage {row[5]!r}") from None
            drop = supply - volts if RAILS[rail] == "power" else volts
            name = row[0].replace("\\", "")
            drops[name] = max(drop, drops.get(name, drop))
    if not drops:
        raise InputError(f"{path}: no rows")
    return drops


def block_instances(netlist, modules):
    found = {}
    for module, name in INSTANCE.findall(Path(netlist).read_text()):
        if module in modules:
            found[name.replace("\\", "")] = module
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--block", action="append", required=True, metavar="MODULE=FOLDER",
                        help="sign-off output folder of a hardened block")
    parser.add_argument("--netlist", help="the top's netlist (default: TOP/layout/final.v)")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        module, _, folder = item.partition("=")
        if not module or not folder:
            parser.error(f"--block wants MODULE=FOLDER, got {item}")
        blocks[module] = folder
    netlist = args.netlist or str(Path(args.top) / "layout" / "final.v")

    try:
        runs = {"top": args.top, **blocks}
        supplies = {name: supply_of(run) for name, run in runs.items()}
        supply = supplies["top"]
        if any(abs(volts - supply) > 1e-6 for volts in supplies.values()):
            raise InputError(f"the runs differ in supply: {supplies}")
        drops = {(name, rail): drops_by_instance(run, rail, supply) for name, run in runs.items() for rail in RAILS}
        instances = block_instances(netlist, blocks)
    except (OSError, InputError) as error:
        print(f"FAIL  inputs: {error}")
        return 1
    if not instances:
        print(f"FAIL  inputs: {netlist} instantiates none of {', '.join(blocks)}")
        return 1

    limit_mv = 1000.0 * supply * LIMIT_PCT / 100.0
    print(f"supply {supply:.3f} V from each run's VDD.log; limit {LIMIT_PCT:g}% = {limit_mv:.1f} mV a rail")
    print()

    # Own drops, for reference
    print(f"{'level':10} {'rail':5} {'worst mV':>9} {'%':>6} {'share %':>8}  at")
    for name in runs:
        share = SHARES_PCT["top" if name == "top" else "block"]
        for rail in RAILS:
            worst, where = max((drop, instance) for instance, drop in drops[(name, rail)].items())
            print(f"{name:10} {rail:5} {1000 * worst:9.2f} {100 * worst / supply:6.3f} {share:8g}  {where}")
    print()

    # Sums at each instance
    failed = 0
    print(f"{'instance':10} {'rail':5} {'top mV':>8} {'block mV':>9} {'sum mV':>8} {'sum %':>7}")
    for instance, module in sorted(instances.items()):
        for rail in RAILS:
            top = drops[("top", rail)].get(instance)
            if top is None:
                print(f"FAIL  {instance} has no {rail} row in the top's voltage file")
                failed += 1
                continue
            own = max(drops[(module, rail)].values())
            total = top + own
            verdict = "ok" if 100 * total / supply <= LIMIT_PCT else "FAIL"
            failed += verdict == "FAIL"
            print(f"{instance:10} {rail:5} {1000 * top:8.2f} {1000 * own:9.2f} {1000 * total:8.2f} "
                  f"{100 * total / supply:7.3f}  {verdict}")
    print()
    print(f"ir across the hierarchy: {len(instances)} instances, {failed} over {LIMIT_PCT:g}% or unmeasured")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
