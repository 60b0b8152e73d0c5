#!/usr/bin/env python3
"""Sign-off figures of a rebuilt level against the rows recorded for it in runs/signoff.csv."""

import argparse
import csv
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--recorded", default="runs/signoff.csv")
    parser.add_argument("--tolerance", type=float, default=1e-5,
                        help="relative difference allowed, for the rounding of recorded values")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    args = parser.parse_args()

    with open(args.recorded, newline="") as file:
        rows = list(csv.DictReader(file))

    failed = False
    for entry in args.reports:
        level, _, report_path = entry.partition("=")
        try:
            with open(report_path) as file:
                figures = json.load(file)["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"base-compare: {level}: no figures in {report_path} ({error})")
            failed = True
            continue
        recorded = [row for row in rows if row["name"] == level]
        if not recorded:
            print(f"base-compare: {level}: no recorded rows in {args.recorded}")
            failed = True
            continue
        differ = []
        for row in recorded:
            figure, value = row["figure"], float(row["value"])
            if figure not in figures or figures[figure] is None:
                differ.append(f"{figure} recorded {value}, missing here")
                continue
            ours = float(figures[figure])
            if not math.isclose(ours, value, rel_tol=args.tolerance, abs_tol=1e-9):
                differ.append(f"{figure} recorded {value}, here {ours}")
        for line in differ:
            print(f"base-compare: {level}: differs: {line}")
        print(f"base-compare: {level}: {len(recorded) - len(differ)} of {len(recorded)} recorded figures equal")
        failed |= bool(differ)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
