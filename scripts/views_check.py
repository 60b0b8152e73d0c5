#!/usr/bin/env python3
"""Arcs of a level's Liberty views, written by write_timing_model.

Every input pin that is not a clock must carry a setup and a hold check against a
clock, so that the level above times every path into the block in every mode. A pin
named under --setup-only (an asynchronous reset, which has no hold check) needs the
setup check alone. write_timing_model writes the supply ports as inputs without arcs;
the pins named under --supply (VDD and VSS unless given) are left out, and one that is
there must have no arc. A view written under constraints that drop one of the checks (the
flow's false path on the bank's scan enable dropped its setup arc) fails here.

  views_check.py VIEW.lib [VIEW.lib ...] [--setup-only PIN ...] [--supply PIN ...] [--report FILE]

Exit 0 when every view passes, 1 when a pin misses a check, 2 when a view cannot be
read (missing, empty, or with no cell or no input pin).
"""

import argparse
import re
import sys

SETUP = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}


class Unreadable(Exception):
    pass


def groups(text):
    """Yields (kind, name, body) for each pin and bus group, at any depth."""
    header = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for match in header.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            char = text[position]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            position += 1
        if depth:
            raise Unreadable(f"unbalanced braces in the group of {match.group(2)}")
        yield match.group(1), match.group(2), text[match.end():position - 1]


def own_part(body):
    """The attributes of a group, without those of its pin subgroups."""
    return re.sub(r'\bpin\s*\([^)]*\)\s*\{.*', "", body, flags=re.S)


def read_pins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))
    if not re.search(r'\bcell\s*\(', text):
        raise Unreadable("no cell group")
    pins = {}
    for kind, name, body in groups(text):
        if kind == "bus" and re.search(r'\bpin\s*\(', body):
            continue
        own = own_part(body) if kind == "bus" else body
        direction = re.search(r'\bdirection\s*:\s*(\w+)', own)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "clock": bool(re.search(r'\bclock\s*:\s*true', own)),
            "checks": set(re.findall(r'\btiming_type\s*:\s*(\w+)', own)),
        }
    if not any(pin["direction"] == "input" for pin in pins.values()):
        raise Unreadable("no input pin")
    return pins


def port_name(pin):
    return pin.split("[")[0]


def check(path, setup_only, supplies):
    lines = []
    misses = 0
    pins = read_pins(path)
    for name in sorted(supplies):
        if name in pins and pins[name]["checks"]:
            misses += 1
            lines.append(f"FAIL {path} {name}: a supply pin with arcs ({', '.join(sorted(pins[name]['checks']))})")
    for name in sorted(pins):
        pin = pins[name]
        if pin["direction"] != "input" or pin["clock"] or name in supplies:
            continue
        wanted = ["setup"] if port_name(name) in setup_only else ["setup", "hold"]
        found = {"setup": bool(pin["checks"] & SETUP), "hold": bool(pin["checks"] & HOLD)}
        missing = [kind for kind in wanted if not found[kind]]
        if missing:
            misses += 1
            lines.append(f"FAIL {path} {name}: no {' and no '.join(missing)} check "
                         f"(arcs: {', '.join(sorted(pin['checks'])) or 'none'})")
    inputs = sum(1 for name, pin in pins.items()
                 if pin["direction"] == "input" and not pin["clock"] and name not in supplies)
    lines.append(f"{'FAIL' if misses else 'PASS'} {path}: {inputs} input pins, {misses} without their checks")
    return misses, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", nargs="+")
    parser.add_argument("--setup-only", nargs="*", default=[], help="ports with no hold check")
    parser.add_argument("--supply", nargs="*", default=["VDD", "VSS"], help="supply ports, without arcs")
    parser.add_argument("--report")
    args = parser.parse_args()
    report = []
    status = 0
    for path in args.views:
        try:
            misses, lines = check(path, set(args.setup_only), set(args.supply))
        except Unreadable as error:
            report.append(f"FAIL {path}: cannot be read: {error}")
            status = 2
            continue
        report.extend(lines)
        if misses and status == 0:
            status = 1
    print("\n".join(report))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
