#!/usr/bin/env python3
"""Copy a scan-stitched netlist with one scan pin of one flop tied low."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", choices=("SI", "SE"), required=True)
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# The flop in the middle of the file, so that the break sits inside the chain
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"no scan flop in {args.source}")
flop = flops[len(flops) // 2]
body = flop.group(2)
pin = re.search(rf"\.{args.pin}\(([^()]*)\)", body)
if not pin:
    sys.exit(f"{flop.group(1)} has no {args.pin} connection")
body = body[:pin.start(1)] + "1'b0" + body[pin.end(1):]
text = text[:flop.start(2)] + body + text[flop.end(2):]

with open(args.target, "w") as handle:
    handle.write(text)
print(f"{args.target}: {args.pin} of {flop.group(1)} tied low, was {pin.group(1)}")
