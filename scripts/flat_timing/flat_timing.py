#!/usr/bin/env python3
"""Setup and hold of llc_slice timed flat with its banks, one session for each mode and corner."""

import argparse
import re
import sys
from pathlib import Path

import sessions


def summarize(session):
    values = sessions.figures(session)
    ports = sessions.bank_ports(session)

    # A bank read as an empty module would leave only the top to time.
    banks = {port["bank"] for port in ports}
    clocked = {sessions.level_of(row["pin"], banks) for row in sessions.rows(session, "clock_sinks.tsv")
               if row["kind"] == "flop"}
    empty = sorted(banks - clocked)
    if not banks or empty:
        raise ValueError(f"{session}: no clocked flop inside {' '.join(empty) or 'any bank'}")

    boundary = {"setup": None, "hold": None}
    for port in ports:
        for side in boundary:
            slack = sessions.number(port[f"{side}_slack"])
            if slack is not None and (boundary[side] is None or slack < boundary[side]):
                boundary[side] = slack
    row = {"mode": values["mode"], "corner": values["corner"]}
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        row[key] = sessions.number(values[key])
        if row[key] is None:
            raise ValueError(f"{session}: no figure for {key}")
    unconstrained = re.search(r"There are (\d+) unconstrained endpoints", (Path(session) / "check_setup.rpt").read_text())
    row["unconstrained"] = int(unconstrained.group(1)) if unconstrained else 0
    row["boundary_setup"] = boundary["setup"]
    row["boundary_hold"] = boundary["hold"]
    row["session"] = session
    return row


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    table = [summarize(session) for session in arguments.sessions]

    # Summary
    columns = ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "boundary_setup", "boundary_hold",
               "unconstrained"]
    lines = ["Flat timing of llc_slice with its banks (ps)", "", "\t".join(columns)]
    misses = []
    for row in table:
        lines.append("\t".join([row["mode"], row["corner"]] + [text(row[key]) for key in columns[2:-1]]
                                + [str(row["unconstrained"])]))
        for key in ("setup_wns", "hold_wns", "boundary_setup", "boundary_hold"):
            if row[key] is not None and row[key] < 0:
                misses.append(f"{row['mode']} {row['corner']}: {key} {row[key]:.1f} ps, see {row['session']}")
    lines.append("")
    lines.append("The worst paths are in each session's setup.rpt and hold.rpt, and those across a bank boundary")
    lines.append("in its boundary_setup.rpt and boundary_hold.rpt.")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("flat-timing: " + ("FAIL" if misses else "PASS"))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    # Misses exit with 1. Anything that stops the check itself exits with 2.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"flat-timing: cannot run: {error}")
        sys.exit(2)
