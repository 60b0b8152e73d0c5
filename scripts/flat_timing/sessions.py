"""Reading the files that flat_session.tcl writes for one mode and corner."""

import csv
import math
import re
from pathlib import Path


def number(text):
    """A figure from the timer, or None where it has none."""
    if text in ("", "none"):
        return None
    value = float(text)
    if math.isinf(value) or math.isnan(value):
        return None
    return value


def figures(session):
    """The key and value lines of figures.tsv; a session that stopped early has no 'complete'."""
    path = Path(session) / "figures.tsv"
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split("\t")
        values[key] = value
    if "complete" not in values:
        raise ValueError(f"{path} is incomplete: the session stopped before its last step")
    return values


def rows(session, name):
    path = Path(session) / name
    with open(path, newline="") as table:
        found = list(csv.DictReader(table, delimiter="\t"))
    for number, row in enumerate(found, 2):
        if None in row or None in row.values():
            raise ValueError(f"{path}:{number}: not one field for each column")
    return found


def bank_ports(session):
    return rows(session, "bank_ports.tsv")


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def level_of(pin, banks):
    """The bank instance that holds a pin, or 'top'."""
    match = re.match(r"(u_bank\[\d+\])/", pin)
    if match and match.group(1) in banks:
        return match.group(1)
    return "top"
