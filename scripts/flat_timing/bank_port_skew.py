#!/usr/bin/env python3
"""llc_bank's port registers against their mean clock arrival, from one session a corner."""

import argparse
import sys
import tomllib
from pathlib import Path
from statistics import mean

import sessions
from clock_table import clock_sinks, port_registers

SHOWN = 4


def corner(session, limit):
    values = sessions.figures(session)
    rows = {row["pin"]: row for row in sessions.rows(session, "clock_sinks.tsv")}
    flops = [sink for sink in clock_sinks(session) if sink["kind"] == "flop"]
    if not flops:
        raise ValueError(f"{session}: no flop on clk")
    arrival = {sessions.cell_of(sink["pin"]): ("llc_bank", sink["middle"]) for sink in flops}
    pins = {sessions.cell_of(sink["pin"]): sink["pin"] for sink in flops}
    ports = port_registers(session, arrival, "llc_bank")

    # Two references
    # The specification holds the port registers to their own mean. The SDC's budgets
    # count from the mean of every flop (at_mean_arrival), which sign-off's port skew
    # also takes, so the registers are held to that one too.
    port_mean = mean(ports.values())
    flop_mean = sessions.number(values["flop_mean"])
    if flop_mean is None:
        raise ValueError(f"{session}: no flop mean from the SDC")
    label = f"{values['mode']} {values['corner']}"
    lines = [f"{label}: {len(ports)} port registers of {len(flops)} flops, "
             f"mean {port_mean:.1f} ps, flop mean {flop_mean:.1f} ps"]
    misses = []
    for name, reference in (("their mean", port_mean), ("the flop mean", flop_mean)):
        spread = max(abs(time - reference) for time in ports.values())
        lines.append(f"  within {spread:.1f} ps of {name}")
        if spread > limit:
            misses.append(f"{label}: port registers up to {spread:.1f} ps from {name} {reference:.1f} ps, limit {limit:g} ps")

    # Earliest and latest
    ranked = sorted(ports, key=ports.get)
    lines.append(f"  {'register':<32} {'arrival':>8} {'to mean':>8} {'to flops':>8}  clock driver, place (um)")
    for cell in ranked[:SHOWN] + ranked[-SHOWN:]:
        row = rows[pins[cell]]
        lines.append(f"  {cell:<32} {ports[cell]:8.1f} {ports[cell] - port_mean:+8.1f} {ports[cell] - flop_mean:+8.1f}  "
                     f"{row['driver']}, {float(row['x']):.1f} {float(row['y']):.1f}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    limit = tomllib.loads(Path(arguments.limits).read_text())["port_register_window"]
    lines = [f"llc_bank port registers against their mean clock arrival (ps), limit {limit:g} ps", ""]
    misses = []
    for session in arguments.sessions:
        corner_lines, corner_misses = corner(session, limit)
        lines += corner_lines + [""]
        misses += corner_misses
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("bank-port-skew: " + ("FAIL" if misses else "PASS"))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    # Misses exit with 1. Anything that stops the check itself exits with 2.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"bank-port-skew: cannot run: {error}")
        sys.exit(2)
