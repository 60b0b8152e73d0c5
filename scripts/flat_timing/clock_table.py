#!/usr/bin/env python3
"""Clock table of llc_slice and its bank instances from flat timing sessions."""

import argparse
import re
import csv
import sys
import tomllib
from pathlib import Path
from statistics import mean

import sessions


def clock_sinks(session):
    """Sinks of clk with the early, late and midway arrival in ps."""
    sinks = []
    for row in sessions.rows(session, "clock_sinks.tsv"):
        early = sessions.number(row["early"])
        late = sessions.number(row["late"])
        if early is None or late is None:
            raise ValueError(f"{session}: no clock arrival at {row['pin']}")
        sinks.append({"kind": row["kind"], "pin": row["pin"], "late": late, "middle": (early + late) / 2})
    return sinks


def across_levels(session, arrival, banks):
    """For each bank, the largest clock difference between two registers on one path through its ports."""
    worst = {bank: None for bank in banks}
    for port in sessions.bank_ports(session):
        starts = [arrival[sessions.cell_of(pin)] for pin in port["starts"].split() if sessions.cell_of(pin) in arrival]
        ends = [arrival[sessions.cell_of(pin)] for pin in port["ends"].split() if sessions.cell_of(pin) in arrival]
        for start_level, start in starts:
            for end_level, end in ends:
                if start_level != end_level:
                    difference = abs(start - end)
                    if worst[port["bank"]] is None or difference > worst[port["bank"]]:
                        worst[port["bank"]] = difference
    return worst


def port_registers(session, arrival, level):
    """Clock arrival of each register of LEVEL in the session's port_registers.tsv, by cell.

    ARRIVAL maps each register's cell to its level and arrival.
    """
    # The list gives a register's D pin where it captures from a port and its clock pin where
    # it launches to one; a register that does both is counted once. Pins of clock gates and
    # SRAMs are listed too and have no entry in ARRIVAL.
    found = {}
    path = Path(session, "port_registers.tsv")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.fullmatch(r"\S+", line):
            raise ValueError(f"{path}:{number}: not a pin name: {line!r}")
        cell = sessions.cell_of(line)
        if cell in arrival and arrival[cell][0] == level:
            found[cell] = arrival[cell][1]
    if not found:
        raise ValueError(f"{session}: no register at the ports of {level}")
    return found


def table(session, limits):
    values = sessions.figures(session)
    sinks = clock_sinks(session)
    pins = [sink for sink in sinks if sink["kind"] == "bank_pin"]
    banks = sorted({sessions.cell_of(sessions.cell_of(sink["pin"])) for sink in pins})
    if not banks:
        raise ValueError(f"{session}: no load on any bank clock pin")
    # The timer lists the SRAM clock pins among the registers too. Each is counted once.
    srams = {sink["pin"] for sink in sinks if sink["kind"] == "sram"}
    registers = [sink for sink in sinks if sink["kind"] == "sram" or (sink["kind"] == "flop" and sink["pin"] not in srams)]
    arrival = {}
    for sink in registers:
        arrival[sessions.cell_of(sink["pin"])] = (sessions.level_of(sink["pin"], banks), sink["middle"])
    crossing = across_levels(session, arrival, banks)

    rows = []
    misses = []
    for level in banks + ["top"]:
        inside = [sink["middle"] for sink in registers if sessions.level_of(sink["pin"], banks) == level]
        if not inside:
            raise ValueError(f"{session}: no clock sink in {level}")
        if level != "top" and not any(sessions.level_of(pin, banks) == level for pin in srams):
            raise ValueError(f"{session}: no SRAM clock pin in {level}")
        row = {
            "mode": values["mode"], "corner": values["corner"], "level": level,
            "port_arrival": None, "insertion": None,
            "inside_min": min(inside), "inside_max": max(inside), "skew": max(inside) - min(inside),
            "across_levels": crossing.get(level), "sinks": len(inside),
        }
        if level != "top":
            row["port_arrival"] = min(sink["middle"] for sink in pins if sink["pin"].startswith(level + "/"))
            row["insertion"] = mean(inside) - row["port_arrival"]
            if row["across_levels"] is not None and row["across_levels"] > limits["across_levels_max"]:
                misses.append(f"{level}: {row['across_levels']:.1f} ps between registers across its boundary")
        if row["skew"] > limits["partition_skew_max"]:
            misses.append(f"{level}: skew {row['skew']:.1f} ps")
        rows.append(row)

    # One bank budget
    # The bank's views give its mean flop insertion at each corner, the figure that the
    # top's tree balances against. At a corner without one, every instance is held to the
    # instances' mean, which keeps them on one budget.
    budget = limits["bank_budget"].get(values["corner"])
    source = "the bank views'"
    if budget is None:
        budget = mean(row["insertion"] for row in rows if row["insertion"] is not None)
        source = "the instances' mean"
    for row in rows:
        if row["insertion"] is not None and abs(row["insertion"] - budget) > limits["bank_budget_window"]:
            misses.append(f"{row['level']}: internal insertion {row['insertion']:.1f} ps, budget {budget:.1f} ps")

    # Insertion from the clk port, late arrival
    latest = max(registers, key=lambda sink: sink["late"])
    if latest["late"] > limits["insertion_max"]:
        misses.append(f"insertion {latest['late']:.1f} ps at {latest['pin']}")

    # Top port registers against their mean
    ports = port_registers(session, arrival, "top")
    port_mean = mean(ports.values())
    port_spread = max(abs(time - port_mean) for time in ports.values())
    if port_spread > limits["port_register_window"]:
        misses.append(f"top port registers up to {port_spread:.1f} ps from their mean {port_mean:.1f} ps")

    summary = {"budget": budget, "source": source, "latest": latest,
               "port_mean": port_mean, "port_spread": port_spread, "port_registers": len(ports)}
    return rows, summary, [f"{values['mode']} {values['corner']}: {miss}" for miss in misses]


def text(value):
    return "" if value is None else f"{value:.1f}"


def rst_table(rows):
    header = ["Level", "Port arrival", "Internal insertion", "Earliest sink", "Latest sink", "Skew", "Across levels", "Sinks"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for number, cells in enumerate([header] + [[row["level"], text(row["port_arrival"]), text(row["insertion"]),
                                                 text(row["inside_min"]), text(row["inside_max"]), text(row["skew"]),
                                                 text(row["across_levels"]), str(row["sinks"])] for row in rows]):
        for index, cell in enumerate(cells):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


def bank_budgets(views):
    """The bank's mean flop insertion at each corner, in ps, from its views' clock files."""
    budgets = {}
    for corner, view in (("SS", "slow"), ("TT", "typical"), ("FF", "fast")):
        path = Path(views) / f"llc_bank_clock_{view}.txt"
        found = re.search(r"mean_flop_insertion_ps ([0-9.]+)", path.read_text()) if path.exists() else None
        if not found:
            raise SystemExit(f"clock table: no mean flop insertion in {path}")
        budgets[corner] = float(found.group(1))
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--budgets", required=True, help="the bank's views, with llc_bank_clock_<corner>.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    limits["bank_budget"] = bank_budgets(arguments.budgets)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    document = ["Clock table", "===========", "",
                "Clock arrivals of ``clk`` in ps from the ``clk`` port, from flat timing with extracted parasitics,",
                "midway between the early and late arrival. A bank's port arrival is taken at the loads of its",
                "clock pin, and its internal insertion is the mean arrival at its flops and SRAM clock pins less",
                "that port arrival. Across levels is the largest difference between two registers on one path",
                "through the bank's ports.", ""]
    all_rows = []
    misses = []
    for session in arguments.sessions:
        rows, summary, session_misses = table(session, limits)
        all_rows += rows
        misses += session_misses
        title = f"``{rows[0]['mode']}`` mode, {rows[0]['corner']} corner"
        document += [title, "-" * len(title), ""]
        document += rst_table(rows)
        document += ["", f"The bank budget is {summary['budget']:.1f} ps, {summary['source']}.",
                     f"The latest sink is {summary['latest']['pin']} at {summary['latest']['late']:.1f} ps (late arrival).",
                     f"The top's {summary['port_registers']} port registers have a mean arrival of {summary['port_mean']:.1f} ps "
                     f"and lie within {summary['port_spread']:.1f} ps of it.", ""]

    (out / "clock_table.rst").write_text("\n".join(document))
    with open(out / "clock_table.csv", "w", newline="") as table_file:
        writer = csv.DictWriter(table_file, fieldnames=list(all_rows[0]))
        writer.writeheader()
        for row in all_rows:
            writer.writerow({key: text(value) if isinstance(value, float) else value for key, value in row.items()})

    print("\n".join(document))
    for miss in misses:
        print(f"MISS {miss}")
    print("clock-table: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    # Misses exit with 1. Anything that stops the check itself exits with 2.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"clock-table: cannot run: {error}")
        sys.exit(2)
