#!/usr/bin/env python3
"""Hold and port budgets at every bank port of llc_slice, from flat timing sessions."""

import argparse
import csv
import re
import sys
from pathlib import Path
from statistics import mean

import sessions


def budgets(path):
    """Period, setup uncertainty and the -max input and output delay of each port, from write_sdc."""
    text = Path(path).read_text()
    period = re.search(r"create_clock -name clk -period (\S+)", text)
    uncertainty = re.search(r"set_clock_uncertainty -setup (\S+) clk", text)
    if not period or not uncertainty:
        raise ValueError(f"{path}: no clk period or setup uncertainty")
    delays = {}
    pattern = r"set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\].* -max .*\[get_ports \{(\S+)\}\]"
    for direction, value, port in re.findall(pattern, text):
        delays[(direction, port)] = float(value)
    if not delays:
        raise ValueError(f"{path}: no port delays")
    return float(period.group(1)), float(uncertainty.group(1)), delays


def register_means(session, banks):
    """Mean clock arrival at each bank's flops, midway between early and late."""
    arrivals = {}
    for row in sessions.rows(session, "clock_sinks.tsv"):
        if row["kind"] == "flop":
            level = sessions.level_of(row["pin"], banks)
            middle = (float(row["early"]) + float(row["late"])) / 2
            arrivals.setdefault(level, []).append(middle)
    return {level: mean(times) for level, times in arrivals.items()}


def check(session, budget_files):
    values = sessions.figures(session)
    period, uncertainty, delays = budgets(budget_files[values["mode"]])
    rows = sessions.bank_ports(session)
    means = register_means(session, {row["bank"] for row in rows})
    ports = []
    for row in rows:
        arrival = sessions.number(row["arrival"])
        required = sessions.number(row["required"])
        outside = None
        if row["direction"] == "input" and arrival is not None:
            outside = arrival - means[row["bank"]]
        if row["direction"] == "output" and required is not None:
            outside = period + means[row["bank"]] - uncertainty - required
        budget = delays.get((row["direction"], row["port"]))
        ports.append({
            "mode": values["mode"], "corner": values["corner"], "bank": row["bank"], "port": row["port"],
            "direction": row["direction"], "outside": outside, "budget": budget,
            "margin": None if outside is None or budget is None else budget - outside,
            "hold_slack": sessions.number(row["hold_slack"]), "period": period,
        })
    if not any(port["margin"] is not None for port in ports):
        raise ValueError(f"{session}: no bank port has both a measured outside time and a budget")
    unbudgeted = sorted({port["port"] for port in ports if port["outside"] is not None and port["budget"] is None})
    if unbudgeted:
        raise ValueError(f"{session}: timed ports without a delay in the bank's constraints: {' '.join(unbudgeted[:5])}")
    return ports


def text(value):
    return "" if value is None else f"{value:.1f}"


def share(value, period):
    return "" if value is None else f"{100 * value / period:.1f}%"


def worst(ports, key):
    timed = [port for port in ports if port[key] is not None]
    return min(timed, key=lambda port: port[key]) if timed else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", nargs=2, metavar=("FUNC_SDC", "SHIFT_SDC"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    budget_files = dict(zip(("func", "shift"), arguments.budgets))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    document = ["Bank port timing", "================", "",
                "Each bank port of every instance, timed flat with extracted parasitics. The outside time of an",
                "input is its data arrival at the bank less the mean clock arrival at the bank's flops, and that",
                "of an output is the part of the cycle from the pin to the capturing register outside. Each is",
                "held to the delay that the bank was signed off against. Times are in ps.", ""]
    every_port = []
    misses = []
    for session in arguments.sessions:
        ports = check(session, budget_files)
        every_port += ports
        mode, corner, period = ports[0]["mode"], ports[0]["corner"], ports[0]["period"]
        title = f"``{mode}`` mode, {corner} corner"
        document += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
        header = ["Bank", "Input margin", "Worst input", "Output margin", "Worst output", "Hold slack", "Worst hold port"]
        body = []
        for bank in sorted({port["bank"] for port in ports}):
            own = [port for port in ports if port["bank"] == bank]
            inputs = worst([port for port in own if port["direction"] == "input"], "margin")
            outputs = worst([port for port in own if port["direction"] == "output"], "margin")
            hold = worst(own, "hold_slack")
            body.append([bank,
                         text(inputs and inputs["margin"]), inputs["port"] if inputs else "",
                         text(outputs and outputs["margin"]), outputs["port"] if outputs else "",
                         text(hold and hold["hold_slack"]), hold["port"] if hold else ""])
        for cells in [header] + body:
            for index, cell in enumerate(cells):
                document.append(("   * - " if index == 0 else "     - ") + cell)

        # Worst ports of the session
        ranked = sorted([port for port in ports if port["margin"] is not None], key=lambda port: port["margin"])
        document += ["", "Worst budgets (outside time against the bank's delay, as shares of the period):", ""]
        for port in ranked[:10]:
            document.append(f"- {port['bank']}/{port['port']} ({port['direction']}): {text(port['outside'])} "
                            f"({share(port['outside'], period)}) against {text(port['budget'])} "
                            f"({share(port['budget'], period)}), margin {text(port['margin'])}")
        ranked = sorted([port for port in ports if port["hold_slack"] is not None], key=lambda port: port["hold_slack"])
        document += ["", "Worst hold slack:", ""]
        for port in ranked[:10]:
            document.append(f"- {port['bank']}/{port['port']} ({port['direction']}): {text(port['hold_slack'])}")
        untimed = [port for port in ports if port["outside"] is None]
        document += ["", f"{len(untimed)} ports carry no timed path in this mode.", ""]

        for port in ports:
            name = f"{mode} {corner}: {port['bank']}/{port['port']}"
            if port["margin"] is not None and port["margin"] < 0:
                misses.append(f"{name} spends {port['outside']:.1f} ps outside against {port['budget']:.1f} ps")
            if port["hold_slack"] is not None and port["hold_slack"] < 0:
                misses.append(f"{name} hold slack {port['hold_slack']:.1f} ps")

    (out / "port_timing.rst").write_text("\n".join(document))
    with open(out / "port_timing.csv", "w", newline="") as table_file:
        writer = csv.DictWriter(table_file, fieldnames=list(every_port[0]))
        writer.writeheader()
        for port in every_port:
            writer.writerow({key: text(value) if isinstance(value, float) else value for key, value in port.items()})

    print("\n".join(document))
    for miss in misses[:50]:
        print(f"MISS {miss}")
    if len(misses) > 50:
        print(f"MISS ... {len(misses) - 50} more in {out / 'port_timing.csv'}")
    print("port-timing: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    # Misses exit with 1. Anything that stops the check itself exits with 2.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"port-timing: cannot run: {error}")
        sys.exit(2)
