#!/usr/bin/env python3
# Sign-off power folder with a damaged instance table

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--cut", action="store_true", help="end the table halfway, inside a row")
damage.add_argument("--drop-cell", help="leave out the rows of cells whose name starts with this")
args = parser.parse_args()

source = os.path.abspath(args.source)
os.makedirs(os.path.join(args.target, "power"))
os.symlink(os.path.join(source, "report.json"), os.path.join(args.target, "report.json"))
os.symlink(os.path.join(source, "activity"), os.path.join(args.target, "activity"))
for name in os.listdir(os.path.join(source, "power")):
    if name != "instances.tsv":
        os.symlink(os.path.join(source, "power", name), os.path.join(args.target, "power", name))

with open(os.path.join(source, "power", "instances.tsv")) as handle:
    rows = handle.readlines()
if args.cut:
    half = len(rows) // 2
    text = "".join(rows[:half]) + rows[half][:len(rows[half]) // 2]
else:
    text = "".join(row for row in rows if not row.split("\t")[1].startswith(args.drop_cell))
with open(os.path.join(args.target, "power", "instances.tsv"), "w") as handle:
    handle.write(text)
