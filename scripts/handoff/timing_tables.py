#!/usr/bin/env python3
"""Clock table and bank port budgets for the hand-off, from the flat timing sessions of make signoff."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flat_timing"))
import clock_table  # noqa: E402
import port_timing  # noqa: E402
import sessions  # noqa: E402

SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]


def load_sessions(flat, inputs):
    """Every session complete and written after the netlists and parasitics that it timed."""
    newest = max(inputs, key=lambda path: path.stat().st_mtime) if inputs else None
    found = {}
    for name in SESSIONS:
        session = flat / name
        values = sessions.figures(session)
        if newest and (session / "figures.tsv").stat().st_mtime < newest.stat().st_mtime:
            raise ValueError(f"{session} is older than {newest}: run the flat timing sessions again")
        found[(values["mode"], values["corner"])] = session
    return found


def text(value):
    return "" if value is None else f"{value:.1f}"


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        for index, cell in enumerate(cells):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines + [""]


def clock_rows(found, limits):
    """The clock table of clock_table.py at each corner, with the bank budget and each instance's distance from it."""
    rows = []
    notes = []
    for corner in ("SS", "FF"):
        table, summary, misses = clock_table.table(found[("func", corner)], limits)
        for row in table:
            distance = None if row["insertion"] is None else row["insertion"] - summary["budget"]
            rows.append({"corner": corner, "level": row["level"], "port_arrival": row["port_arrival"],
                         "insertion": row["insertion"], "budget": summary["budget"] if row["insertion"] is not None else None,
                         "distance": distance, "earliest": row["inside_min"], "latest": row["inside_max"],
                         "skew": row["skew"], "across_levels": row["across_levels"], "sinks": row["sinks"]})
        notes.append((corner, summary, misses))
    return rows, notes


def clock_document(rows, notes, limits):
    document = ["Clock table", "===========", "",
                "Arrivals of ``clk`` in ps from the ``clk`` port, timed flat in ``func`` mode with both levels'",
                "extracted parasitics, midway between early and late arrival. The port arrival of a bank is taken at",
                "the loads of its clock pin, and its internal insertion is the mean arrival at its flops and SRAM",
                "clock pins less that port arrival. Distance is the insertion less the bank budget, and across levels",
                "is the largest clock difference between two registers on one path through the bank's ports.", ""]
    header = ["Instance", "Port arrival", "Insertion", "Budget", "Distance", "Earliest sink", "Latest sink", "Skew",
              "Across levels", "Sinks"]
    for corner, summary, misses in notes:
        title = f"{corner} corner"
        document += [title, "-" * len(title), ""]
        body = [[row["level"], text(row["port_arrival"]), text(row["insertion"]), text(row["budget"]),
                 text(row["distance"]), text(row["earliest"]), text(row["latest"]), text(row["skew"]),
                 text(row["across_levels"]), str(row["sinks"])] for row in rows if row["corner"] == corner]
        document += list_table(header, body)
        document += [f"The bank budget is {summary['budget']:.1f} ps ({summary['source']}), held within "
                     f"{limits['bank_budget_window']} ps. The latest sink is {summary['latest']['pin']} at "
                     f"{summary['latest']['late']:.1f} ps (late arrival, limit {limits['insertion_max']} ps).", ""]
        if misses:
            document += ["Targets missed at this corner:", ""] + [f"- {miss}" for miss in misses] + [""]
    return document


def port_rows(found, budget_files):
    """Every bank port of every instance in both modes: budget, arrival, outside time and slack at SS and FF."""
    merged = {}
    for (mode, corner), session in found.items():
        measured = {(row["bank"], row["port"]): row for row in sessions.bank_ports(session)}
        for port in port_timing.check(session, budget_files):
            key = (mode, port["bank"], port["port"])
            row = merged.setdefault(key, {
                "mode": mode, "bank": port["bank"], "port": port["port"], "direction": port["direction"],
                "budget": port["budget"], "budget_share": None if port["budget"] is None else 100 * port["budget"] / port["period"],
                "period": port["period"]})
            timed = measured[(port["bank"], port["port"])]
            row[f"arrival_{corner}"] = sessions.number(timed["arrival"])
            row[f"outside_{corner}"] = port["outside"]
            row[f"margin_{corner}"] = port["margin"]
            row[f"setup_slack_{corner}"] = sessions.number(timed["setup_slack"])
            row[f"hold_slack_{corner}"] = sessions.number(timed["hold_slack"])
    if not merged:
        raise ValueError("no bank port in the sessions")
    return [merged[key] for key in sorted(merged)]


def worst(rows, key):
    timed = [row for row in rows if row.get(key) is not None]
    return min(timed, key=lambda row: row[key]) if timed else None


def port_document(rows):
    document = ["Bank port budgets", "=================", "",
                "Each port's budget is the delay outside the bank that ``llc_bank`` was signed off against, counted",
                "from the mean clock arrival at the bank's registers. The outside time is measured in every instance",
                "by flat timing with extracted parasitics: for an input, its arrival at the bank less that mean, and",
                "for an output, the part of the cycle from the bank's pin to the capturing register. Margin is the",
                "budget less the outside time. Times are in ps, and each row gives the worst bit and instance of the",
                "bus. Every bit of every instance is in ``port_budgets.csv``.", ""]
    header = ["Port", "Dir", "Bits", "Budget", "Worst margin (SS)", "Setup slack (SS)", "Hold slack (FF)", "Worst hold at"]
    for mode in ("func", "shift"):
        title = f"``{mode}`` mode"
        document += [title, "-" * len(title), ""]
        buses = {}
        for row in rows:
            if row["mode"] == mode:
                buses.setdefault(re.sub(r"\[\d+\]$", "", row["port"]), []).append(row)
        body = []
        for bus, members in sorted(buses.items(), key=lambda item: (item[1][0]["direction"], item[0])):
            bits = len({row["port"] for row in members})
            budget = members[0]["budget"]
            share = members[0]["budget_share"]
            margin = worst(members, "margin_SS")
            setup = worst(members, "setup_slack_SS")
            hold = worst(members, "hold_slack_FF")
            body.append([f"``{bus}``", members[0]["direction"], str(bits),
                         "" if budget is None else f"{budget:.1f} ({share:.0f}%)",
                         text(margin and margin["margin_SS"]), text(setup and setup["setup_slack_SS"]),
                         text(hold and hold["hold_slack_FF"]), f"{hold['bank']}/{hold['port']}" if hold else ""])
        document += list_table(header, body)
    return document


def write_csv(path, rows, columns):
    with open(path, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: text(row.get(key)) if isinstance(row.get(key), float) or row.get(key) is None
                             else row[key] for key in columns})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--budgets", required=True, help="the bank's views, with llc_bank_clock_<corner>.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    arguments = parser.parse_args()

    flat = Path(arguments.flat)
    inputs = [Path(path) for path in arguments.inputs]
    for path in inputs:
        if not path.is_file():
            raise ValueError(f"no {path}")
    found = load_sessions(flat, inputs)
    limits = tomllib.loads(Path(arguments.limits).read_text())
    limits["bank_budget"] = clock_table.bank_budgets(arguments.budgets)
    budget_files = {mode: flat / "budgets" / f"{mode}.sdc" for mode in ("func", "shift")}

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generated = f".. Generated by scripts/handoff/timing_tables.py from {flat}"

    rows, notes = clock_rows(found, limits)
    (out / "clock_table.rst").write_text("\n".join([generated, ""] + clock_document(rows, notes, limits)))
    write_csv(out / "clock_table.csv", rows, list(rows[0]))

    ports = port_rows(found, budget_files)
    (out / "port_budgets.rst").write_text("\n".join([generated, ""] + port_document(ports)))
    columns = ["mode", "bank", "port", "direction", "budget", "budget_share", "period"]
    for corner in ("SS", "FF"):
        columns += [f"{name}_{corner}" for name in ("arrival", "outside", "margin", "setup_slack", "hold_slack")]
    write_csv(out / "port_budgets.csv", ports, columns)

    print(f"timing_tables: {len(rows)} clock rows and {len(ports)} port rows in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"timing_tables: FAIL, {error}")
        sys.exit(2)
