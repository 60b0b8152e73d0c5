#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

STOPPED = 2
MISSED = 1

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VOLTS = {"v": 1.0, "mv": 1e-3}
FARADS = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# Sign-off configuration
# Included files add up, as sign-off reads them.
def read_config(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    macro_power = {}
    design = config.get("design")
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_config(include)
        macro_power.update(included["macro_mw"])
        design = design or included["design"]
    macro_power.update(config.get("power", {}).get("macro_mw", {}))
    return {"macro_mw": macro_power, "design": design}


def bench_instance(design):
    if not design:
        return None
    return json.loads(read_text(design)).get("bench", {}).get("instance")


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError):
        raise Unreadable(f"{path} has no figures")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            raise Unreadable(f"{path} has no figure {name}")
    return figures


# Liberty files and activity that sign-off's power session read
# The run's folder may have moved since, so a path under the run's own folder is taken
# from the folder given.
def read_power_session(folder):
    path = os.path.join(folder, "power", "power.tcl")
    text = read_text(path)
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    annotate = re.search(r'^set ::so::annotate "([^"]*)"$', text, re.M)
    if not (here and libraries and annotate):
        raise Unreadable(f"{path}: no ::so::here, ::so::libs or ::so::annotate")
    root = os.path.dirname(here.group(1))

    def local(name):
        if name.startswith(root + "/"):
            return os.path.join(folder, name[len(root) + 1:])
        return name

    return [local(name) for name in re.findall(r'"([^"]*)"', libraries.group(1))], local(annotate.group(1))


def read_instances(path):
    text = read_text(path)
    if not text.endswith("\n"):
        raise Unreadable(f"{path} ends inside a row")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path}: header is not {' '.join(COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[:2]
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Unreadable(f"{path} line {number} unparsed: {line[:100]}")
        # The timer sums in single precision.
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Unreadable(f"{path} line {number}: total_w is not the sum of its parts")
        if name in instances:
            raise Unreadable(f"{path} line {number}: {name} again")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage}
    return instances


def read_clock_groups(path):
    groups = {"sequential": set(), "clock": set()}
    clocks = []
    finished = False
    in_warning = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            elif line == "SCRIPT FINISHED":
                finished = True
            elif line.startswith("[WARNING") or line.startswith("[INFO") or (in_warning and line.startswith("  ")):
                in_warning = True
                continue
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path} line {number} unparsed: {line[:100]}")
        in_warning = False
    if not finished:
        raise Unreadable(f"{path} has no SCRIPT FINISHED")
    return groups, clocks


# Activity, as pin name to transitions per second and duty
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Unreadable(f"{path} line {number} unparsed: {line[:100]}")
        elif line.startswith("foreach ") and "sta::set_power_pin_activity" in line:
            return activity
        else:
            raise Unreadable(f"{path} line {number} unparsed: {line[:100]}")
    raise Unreadable(f"{path} ends before the loop that applies it")


# Liberty groups, enough for the SRAM views
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"[^"]*"|[(){};:,]|[^\s(){};:,"\\]+|\s+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path, text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token.strip('"'))
    if position != len(text):
        raise Unreadable(f"{path}: unreadable at character {position}")

    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                stack[-1].attributes[token] = tokens[index + 2]
                index += 3
            elif tokens[index + 1] == "(":
                close = tokens.index(")", index)
                names = [name for name in tokens[index + 2:close] if name != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group = Group(token, names)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = close + 2
                else:
                    stack[-1].attributes.setdefault(token, names)
                    index = close + 1
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: unparsed Liberty near token {index} ({' '.join(tokens[index:index + 5])})")
    if stack != [root]:
        raise Unreadable(f"{path}: unbalanced groups")
    return root


def unit(text, table, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in table:
        raise Unreadable(f"{path}: unit {text} not known")
    return float(match.group(1)) * table[match.group(2).lower()]


# Energy per transition
# Sign-off's timer takes the mean of rise and fall. The SRAM views give one energy for
# every slew, so the slew does not matter here.
def transition_energy(power, joules, path):
    energies = []
    for direction in ("rise_power", "fall_power"):
        for table in power.children(direction):
            values = [float(value) for text in table.attributes.get("values", []) for value in text.split(",")]
            if not values or max(values) != min(values):
                raise Unreadable(f"{path}: an SRAM energy that depends on slew")
            energies.append(values[0] * joules)
    if not energies:
        raise Unreadable(f"{path}: internal_power without energies")
    return sum(energies) / len(energies)


# SRAM pins by kind, with their internal energies and conditions
def read_memories(paths):
    memories = {}
    for path in paths:
        if path.endswith(".gz"):
            continue
        text = read_text(path)
        if not re.search(r"\bmemory\s*\(", text):
            continue
        for library in parse_liberty(path, text).children("library"):
            voltage = unit(library.attributes.get("voltage_unit", "1V"), VOLTS, path)
            capacitance = library.attributes.get("capacitive_load_unit", ["1", "pf"])
            joules = voltage * unit("".join(capacitance), FARADS, path)
            for cell in library.children("cell"):
                if not cell.children("memory"):
                    continue
                pins = {}
                for group in cell.children("pin") + cell.children("bus"):
                    direction = group.attributes.get("direction")
                    if group.attributes.get("clock") == "true":
                        kind = "clock"
                    elif direction == "output":
                        kind = "read data"
                    elif group.children("memory_write"):
                        kind = "write data"
                    else:
                        kind = "address and controls"
                    energies = [(power.attributes.get("when"), transition_energy(power, joules, path))
                                for power in group.children("internal_power")]
                    if energies and direction == "output":
                        raise Unreadable(f"{path}: internal power on output {group.names[0]} is not read here")
                    pins[group.names[0]] = {"kind": kind, "bus": group.kind == "bus", "energies": energies}
                memories[cell.names[0]] = pins
    return memories


# Duty of a when condition, with its pins taken as independent, as sign-off's timer does
def condition_duty(text, duties):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()&|*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    def both():
        value = single()
        while peek() in ("&", "*"):
            take()
            value *= single()
        return value

    def single():
        token = take()
        if token == "!":
            return 1.0 - single()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError
            return value
        if token not in duties:
            raise ValueError
        return duties[token]

    try:
        value = either()
        if position != len(tokens):
            raise ValueError
    except (ValueError, IndexError):
        raise Unreadable(f"when condition {text} not read")
    return value


# One level's groups
def breakdown(name, folder, config, tolerance, block_power, enable_pin):
    figures = read_figures(folder)
    libraries, annotate = read_power_session(folder)
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    groups, clocks = read_clock_groups(os.path.join(folder, "power", "clocks.log"))
    activity = read_activity(annotate)
    memories = read_memories(libraries)

    for kind, members in groups.items():
        unknown = sorted(members - instances.keys())
        if unknown:
            raise Unreadable(f"{folder}: clocks.log names {len(unknown)} {kind} instances missing from instances.tsv,"
                             f" {unknown[0]} the first")

    srams = {instance: row for instance, row in instances.items() if row["cell"] in memories}
    blocks = {instance: row for instance, row in instances.items() if row["cell"] in block_power}
    for instance, row in blocks.items():
        if row["internal"] or row["switching"] or row["leakage"]:
            raise Unreadable(f"{folder}: the hardened block {instance} carries power in instances.tsv")

    # SRAM pins at sign-off's activity
    pin_activity = {instance: {} for instance in srams}
    for pin, value in activity.items():
        instance, _, port = pin.rpartition(".")
        if instance in pin_activity:
            pin_activity[instance][port] = value
    sram_rows = []
    for instance, row in sorted(srams.items()):
        ports = pin_activity[instance]
        duties = {port: value[1] for port, value in ports.items()}
        parts = {"clock": 0.0, "write data": 0.0, "address and controls": 0.0}
        stated = dict(parts)
        counted = dict(parts)
        clock_transitions = []
        for pin, model in memories[row["cell"]].items():
            members = [port for port in ports if port == pin or (model["bus"] and port.startswith(pin + "["))]
            if not members:
                raise Unreadable(f"{annotate} has no activity for {instance}.{pin}")
            if model["kind"] == "clock":
                clock_transitions += [ports[port][0] for port in members]
            for when, energy in model["energies"]:
                duty = condition_duty(when, duties) if when else 1.0
                power = energy * duty * sum(ports[port][0] for port in members)
                if model["bus"]:
                    stated[model["kind"]] += power
                else:
                    counted[model["kind"]] += power
        if enable_pin not in ports or len(clock_transitions) != 1:
            raise Unreadable(f"{instance}: no {enable_pin} activity, or not one clock pin")
        sram_rows.append({"instance": instance, "row": row, "stated": stated, "counted": counted,
                          "clock": clock_transitions[0], "enable": ports[enable_pin]})

    # The timer that sign-off runs takes internal power from pins declared one by one; the
    # views give the address and write data energies on their buses, which it may leave out.
    def residuals(with_buses):
        return [abs(sram["row"]["internal"] - sum(sram["counted"].values())
                    - (sum(sram["stated"].values()) if with_buses else 0.0)) for sram in sram_rows]

    lines = []
    checks = []
    misses = []
    buses_counted = False
    if sram_rows:
        worst = max(residuals(False))
        if worst > tolerance * 1e-3 and max(residuals(True)) <= tolerance * 1e-3:
            buses_counted = True
            worst = max(residuals(True))
        passed = worst <= tolerance * 1e-3
        checks.append(f"{'PASS' if passed else 'FAIL'} {name} SRAM internal power: the Liberty's energies at"
                      f" sign-off's activity, {'buses included' if buses_counted else 'buses left out'},"
                      f" {worst * 1e9:.3f} nW from each SRAM's internal_w at worst")
        if not passed:
            misses.append(checks[-1])
    for sram in sram_rows:
        for kind, power in sram["stated"].items():
            if buses_counted:
                sram["counted"][kind] += power
                sram["stated"][kind] = 0.0

    # Groups, dynamic only
    totals = {}
    counts = {}

    def add(group, power, count=1):
        totals[group] = totals.get(group, 0.0) + power
        counts[group] = counts.get(group, 0) + count

    for sram in sram_rows:
        add("SRAM clock pins", sram["counted"]["clock"])
        add("SRAM write data pins", sram["counted"]["write data"])
        add("SRAM address and controls", sram["counted"]["address and controls"])
        add("SRAM read data outputs", sram["row"]["switching"])
    for instance, row in instances.items():
        if instance in srams or instance in blocks:
            continue
        dynamic = row["internal"] + row["switching"]
        if instance in groups["clock"]:
            add("clock network", dynamic)
            add("  clock gates" if row["cell"].startswith("ICG") else "  buffers and inverters", dynamic)
        elif instance in groups["sequential"]:
            add("registers", dynamic)
        else:
            add("combinational logic", dynamic)
    for instance, row in instances.items():
        if instance in blocks:
            continue
        add("leakage", row["leakage"])
        threshold = re.search(r"_ASAP7_75t_(SL|L|R)$", row["cell"])
        if instance in srams:
            add("  SRAM", row["leakage"])
        else:
            add("  " + (THRESHOLDS[threshold.group(1)] if threshold else "other cells"), row["leakage"])
    added = sum(config["macro_mw"].get(row["cell"], 0.0) * 1e-3 for row in srams.values())
    add("SRAM figures added by power.macro_mw", added, len([row for row in srams.values()
                                                             if row["cell"] in config["macro_mw"]]))

    order = ["clock network", "  clock gates", "  buffers and inverters", "SRAM clock pins",
             "SRAM write data pins", "SRAM address and controls", "SRAM read data outputs", "registers",
             "combinational logic", "leakage", "  SRAM", "  SLVT", "  LVT", "  RVT", "  other cells",
             "SRAM figures added by power.macro_mw"]
    top_groups = [group for group in order if not group.startswith(" ")]
    own_total = sum(totals.get(group, 0.0) for group in top_groups) * 1e3

    lines.append(f"{'group':<40}{'instances':>10}{'mW':>10}{'share':>8}")
    for group in order:
        if group not in totals:
            continue
        share = "" if group.startswith(" ") else f"{100 * totals[group] * 1e3 / own_total:7.1f}%"
        lines.append(f"{group:<40}{counts[group]:>10}{totals[group] * 1e3:>10.3f}{share:>8}")
    lines.append(f"{'total':<40}{'':>10}{own_total:>10.3f}")

    notes = []
    for kind in ("write data", "address and controls"):
        stated = sum(sram["stated"][kind] for sram in sram_rows) * 1e3
        if stated:
            notes.append(f"note: the Liberty states {stated:.3f} mW on the SRAMs' {kind} buses, which sign-off's"
                         " figure leaves out")

    # Sign-off's own groups, leakage included
    def with_leakage(members):
        return sum(instances[instance]["internal"] + instances[instance]["switching"] + instances[instance]["leakage"]
                   for instance in members) * 1e3

    clock_members = groups["clock"] - srams.keys() - blocks.keys()
    sequential_members = groups["sequential"] - groups["clock"] - srams.keys() - blocks.keys()
    rest = instances.keys() - clock_members - sequential_members - srams.keys() - blocks.keys()
    comparisons = [("clock_power_mw", with_leakage(clock_members)),
                   ("sequential_power_mw", with_leakage(sequential_members)),
                   ("combinational_power_mw", with_leakage(rest)),
                   ("macro_power_mw", with_leakage(srams) + added * 1e3
                    + sum(block_power[row["cell"]] for row in blocks.values()))]
    for figure, ours in comparisons:
        passed = abs(ours - figures[figure]) <= tolerance
        checks.append(f"{'PASS' if passed else 'FAIL'} {name} {figure}: groups {ours:.3f} mW,"
                      f" sign-off {figures[figure]:.3f} mW")
        if not passed:
            misses.append(checks[-1])

    clock_lines = [f"clock {port}: period {period * 1e9:.3f} ns, {count} registers" for port, period, count in clocks]

    # SRAM clocks gated by their chip enables
    # A gate passes one clock pulse for each cycle its enable is high, so the gated clock
    # makes the enable's duty of the free clock's transitions.
    sram_lines = [f"{'SRAM':<52}{'clk /s':>11}{enable_pin + ' /s':>11}{'duty':>8}{'gated /s':>11}"
                  f"{'clk mW':>8}{'gated mW':>10}"]
    clock_now = 0.0
    clock_gated = 0.0
    for sram in sram_rows:
        transitions, duty = sram["enable"]
        gated = sram["clock"] * duty
        power = sram["counted"]["clock"]
        clock_now += power
        clock_gated += power * duty
        sram_lines.append(f"{sram['instance']:<52}{sram['clock']:>11.3e}{transitions:>11.3e}{duty:>8.4f}"
                          f"{gated:>11.3e}{power * 1e3:>8.3f}{power * duty * 1e3:>10.3f}")

    return {"figures": figures, "lines": lines, "notes": notes, "checks": checks, "misses": misses,
            "clocks": clock_lines, "srams": sram_lines, "total": own_total, "added": added * 1e3,
            "instances": sum(row["internal"] + row["switching"] + row["leakage"]
                             for instance, row in instances.items() if instance not in blocks) * 1e3,
            "blocks": blocks, "saving": (clock_now - clock_gated) * 1e3,
            "clock_now": clock_now * 1e3, "clock_gated": clock_gated * 1e3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="bank sign-off folder")
    parser.add_argument("--slice", required=True, help="top sign-off folder")
    parser.add_argument("--bank-config", required=True)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    parser.add_argument("--enable-pin", default="ce_in")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        bank_config = read_config(args.bank_config)
        slice_config = read_config(args.slice_config)
        instance = bench_instance(bank_config["design"])
        bank_figures = read_figures(args.bank)
        bank_cell = json.loads(read_text(os.path.join(args.bank, "report.json"))).get("top")
        bank_power = bank_figures["power_mw"]
        if bank_cell in slice_config["macro_mw"]:
            bank_power = slice_config["macro_mw"][bank_cell]
        bank = breakdown("llc_bank", args.bank, bank_config, args.tolerance_mw, {}, args.enable_pin)
        top = breakdown("llc_slice", args.slice, slice_config, args.tolerance_mw, {bank_cell: bank_power},
                        args.enable_pin)
    except Unreadable as error:
        print(f"power breakdown: stopped, {error}")
        return STOPPED

    report = []
    misses = bank["misses"] + top["misses"]

    # Bank
    figures = bank["figures"]
    report.append(f"llc_bank ({args.bank}): power on the workload at TT, {figures['power_mw']:.3f} mW")
    report.append(f"power of the bench's instance {instance}" if instance else "power of the bank's own bench")
    report += bank["clocks"] + [""] + bank["lines"] + bank["notes"] + [""]
    passed = abs(bank["total"] - figures["power_mw"]) <= args.tolerance_mw
    report.append(f"{'PASS' if passed else 'FAIL'} llc_bank total: groups {bank['total']:.3f} mW,"
                  f" sign-off's power_mw {figures['power_mw']:.3f} mW")
    if not passed:
        misses.append(report[-1])
    report += bank["checks"] + [""] + bank["srams"]
    bank_gated = figures["power_mw"] - bank["saving"]
    report.append(f"estimate with each SRAM clock gated by its {args.enable_pin}: SRAM clock pins"
                  f" {bank['clock_gated']:.3f} mW (from {bank['clock_now']:.3f}), power {bank_gated:.3f} mW")

    # Top's own logic
    figures = top["figures"]
    count = len(top["blocks"])
    sums = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    report += ["", f"llc_slice ({args.slice}): own logic, everything but the {count} {bank_cell} instances"]
    report += top["clocks"] + [""] + top["lines"] + top["notes"] + [""]
    passed = abs(top["total"] - top["added"] - sums) <= args.tolerance_mw
    report.append(f"{'PASS' if passed else 'FAIL'} llc_slice own total: groups {top['total']:.3f} mW, sign-off's"
                  f" internal, switching and leakage {sums:.3f} mW and power.macro_mw {top['added']:.3f} mW")
    if not passed:
        misses.append(report[-1])
    report += top["checks"]
    left = figures["power_mw"] - top["total"]
    passed = abs(left - count * bank_power) <= args.tolerance_mw
    report.append(f"{'PASS' if passed else 'FAIL'} llc_slice power_mw {figures['power_mw']:.3f} mW less the own"
                  f" total {top['total']:.3f} mW leaves {left:.3f} mW, {count} x {bank_power:.3f} mW"
                  f" = {count * bank_power:.3f} mW for the banks")
    if not passed:
        misses.append(report[-1])
    report += [""] + top["srams"]
    report.append(f"estimate with each SRAM clock gated by its {args.enable_pin}: own SRAM clock pins"
                  f" {top['clock_gated']:.3f} mW (from {top['clock_now']:.3f}), slice"
                  f" {figures['power_mw'] - top['saving'] - count * bank['saving']:.3f} mW with {count} gated banks")

    report.append("")
    report.append(f"power breakdown: {'FAIL, ' + str(len(misses)) + ' misses' if misses else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return MISSED if misses else 0


if __name__ == "__main__":
    sys.exit(main())
