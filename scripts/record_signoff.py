#!/usr/bin/env python3
"""Write a level's main sign-off figures from its report.json into runs/signoff.csv."""

import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURES = ["bench_chirp_cycles", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
           "exceptions", "hold_slack_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
           "timed_endpoints", "wire_length_um"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="level, as in the report's name")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("--table", default=str(ROOT / "runs" / "signoff.csv"))
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if report.get("name") != args.name:
        sys.exit(f"record_signoff.py: {args.report} is a run of {report.get('name')}, not {args.name}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"record_signoff.py: {args.report} has no {', '.join(missing)}")

    table = Path(args.table)
    rows = []
    if table.exists():
        with table.open() as handle:
            rows = [row for row in csv.DictReader(handle) if row["name"] != args.name]
    for name in FIGURES:
        value = figures[name]
        rows.append({"name": args.name, "figure": name,
                     "value": f"{value:.6g}" if isinstance(value, float) else str(value)})
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{args.name}: {len(FIGURES)} figures from {args.report} into {table}")


if __name__ == "__main__":
    main()
