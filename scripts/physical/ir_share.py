#!/usr/bin/env python3
"""Hold the bank's and the top's static IR drop, from their sign-off reports, to their shares of 3%.

Usage: ir_share.py --bank-report JSON --slice-report JSON --bank-limits TOML --slice-limits TOML --report TXT
"""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

# The drops of the bank and of the top add, since the bank's rails hang off the top's grid
TOTAL_LIMIT = 3.0

lines = []
misses = []


class CannotRun(Exception):
    pass


def judge(passed, name, text):
    lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        misses.append(name)


def read_share(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no limits file {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise CannotRun(f"{path} has no [limits] ir_drop_pct")
    return float(share)


# Drop per rail in percent
# Each drop/NET item gives its rail. The figure ir_drop_pct, the worst rail, stands in for
# a rail that has no item.
def read_drops(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotRun(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"the ir check in {path} is {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: unreadable item {item.get('name')}: {item.get('text')}")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise CannotRun(f"{path} has no figure ir_drop_pct")
    if drops and abs(max(drops.values()) - worst) > 0.01:
        raise CannotRun(f"{path}: worst rail {max(drops.values()):.3f}% differs from ir_drop_pct {worst:.3f}%")
    return report, drops, float(worst)


# A report whose database has been rebuilt since does not give the final drop
def check_current(level, report):
    for path, digest in report.get("inputs", {}).items():
        if not path.endswith(".odb"):
            continue
        if not os.path.isfile(path):
            lines.append(f"note: {path}, on which the {level} report was made, is not there to compare")
            continue
        with open(path, "rb") as handle:
            current = hashlib.file_digest(handle, "sha256").hexdigest()
        judge(current == digest, f"{level} report", f"made on {path}" + ("" if current == digest else ", which has changed since"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--bank-limits", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    status = 0
    try:
        bank_share = read_share(args.bank_limits)
        top_share = read_share(args.slice_limits)
        judge(bank_share + top_share <= TOTAL_LIMIT + 1e-9, "shares",
              f"bank {bank_share:g}% plus top {top_share:g}% (together at most {TOTAL_LIMIT:g}%)")

        levels = []
        for level, path, share in (("bank", args.bank_report, bank_share), ("top", args.slice_report, top_share)):
            report, drops, worst = read_drops(path)
            lines.append(f"{level} {report.get('name', '?')} from {path}")
            check_current(level, report)
            levels.append((level, drops, worst, share))

        rails = sorted(set(levels[0][1]) | set(levels[1][1])) or ["worst rail"]
        for rail in rails:
            total = 0.0
            for level, drops, worst, share in levels:
                drop = drops.get(rail, worst)
                total += drop
                judge(drop <= share + 1e-9, f"{level} {rail}", f"{drop:.3f}% (share at most {share:g}%)")
            judge(total <= TOTAL_LIMIT + 1e-9, f"total {rail}", f"bank and top {total:.3f}% (at most {TOTAL_LIMIT:g}%)")

        if misses:
            status = 1
            lines.append(f"FAIL: {len(misses)} targets missed")
        else:
            lines.append("PASS: every target met")
    except (CannotRun, ValueError, tomllib.TOMLDecodeError) as error:
        status = 2
        lines.append(f"FAIL: cannot run, {error}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
