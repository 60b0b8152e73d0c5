#!/usr/bin/env python3
"""Keep a level's flow results whose inputs have the same content, and remove the rest.

The flow's make decides by dates, and a fresh checkout dates every file anew. We hash each
stage's inputs, chained with the stage before. Results of stages whose hash still matches
are touched in stage order, so that make keeps them; from the first stage whose hash
differs, results, logs and reports are removed, so that make builds them again.

Usage: flow_stamps.py [--adopt] LEVEL WORK_DIR [EXTRA_FILE ...]
EXTRA_FILE: files from outside the repository that every stage reads (the bank's views,
clock budget and layout, for the top). --adopt keeps every stage's results and writes
their hashes, for results that were built from the present inputs before the hashes were
kept.
"""

import glob
import hashlib
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Inputs of each stage, relative to the repository root. The settings feed every stage, so
# they count from synthesis on.
COMMON = ["flow/common/*.mk"]
STAGES = {
    "llc_bank": [
        ("1", ["rtl/common/*.sv", "rtl/bank/*.sv", "flow/bank/config.mk", "flow/bank/llc_bank.sdc"] + COMMON),
        ("2", ["flow/common/tracks.tcl", "flow/bank/post_floorplan.tcl", "flow/bank/scan_replace.tcl", "flow/bank/macros.tcl",
               "flow/bank/keepout.tcl", "flow/bank/pdn.tcl", "flow/bank/pins.tcl"]),
        ("3", ["flow/bank/scan_stitch.tcl", "flow/bank/port_buffers.tcl"]),
        ("4", ["flow/common/clock_tree.tcl", "flow/common/stage_report.tcl", "flow/bank/pre_cts.tcl",
               "flow/bank/post_cts.tcl"]),
        ("5", ["flow/common/route_guard.tcl"]),
        ("6", []),
    ],
    "llc_slice": [
        ("1", ["rtl/common/*.sv", "rtl/models/*.sv", "rtl/top/*.sv", "flow/top/config.mk",
               "flow/top/bank_views.mk", "flow/top/llc_slice.sdc", "flow/top/bank_estimate.py", "EXTRA"] + COMMON),
        ("2", ["flow/common/tracks.tcl", "flow/top/post_floorplan.tcl", "flow/bank/scan_replace.tcl",
               "flow/top/macro_place.tcl", "flow/top/pins.tcl", "flow/top/anchors.tcl",
               "flow/top/pdn.tcl", "flow/top/bumps.tcl"]),
        ("3", ["flow/top/scan_stitch.tcl"]),
        ("4", ["flow/common/clock_tree.tcl", "flow/common/stage_report.tcl", "flow/top/pre_cts.tcl",
               "flow/top/scan_order.tcl", "flow/top/post_cts.tcl"]),
        ("5", ["flow/top/grt_rc.tcl", "flow/top/rc.tcl", "flow/top/post_grt.tcl", "flow/top/top.mk",
               "flow/common/route_guard.tcl"]),
        ("6", ["flow/top/final_rc.tcl", "flow/common/vt_swap.tcl", "flow/common/vt_swap_plan.tcl"]),
    ],
}


def digest(paths, previous):
    hasher = hashlib.sha256(previous.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def expand(patterns, extra):
    paths = []
    for pattern in patterns:
        if pattern == "EXTRA":
            paths.extend(extra)
            continue
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            sys.exit(f"flow_stamps: no file matches {pattern}")
        paths.extend(found)
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"flow_stamps: no file {path}")
    return paths


def stage_files(work, level, stage):
    found = []
    for folder in ("results", "logs", "reports"):
        found += glob.glob(os.path.join(work, folder, "asap7", level, "base", f"{stage}_*"))
    return sorted(found)


def main():
    arguments = sys.argv[1:]
    adopt = arguments[:1] == ["--adopt"]
    if adopt:
        arguments = arguments[1:]
    if len(arguments) < 2 or arguments[0] not in STAGES:
        sys.exit(__doc__)
    level, work = arguments[0], arguments[1]
    extra = [os.path.abspath(path) for path in arguments[2:]]
    stamps = os.path.join(work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    previous = ""
    changed = False
    moment = time.time()
    for stage, patterns in STAGES[level]:
        previous = digest(expand(patterns, extra), previous)
        stamp = os.path.join(stamps, stage)
        kept = adopt or (os.path.exists(stamp) and open(stamp).read() == previous)
        changed = changed or not kept
        if changed:
            for path in stage_files(work, level, stage):
                os.remove(path)
            print(f"flow_stamps: {level} stage {stage} builds again")
        else:
            # Each kept stage's files get a later date than its inputs and the stage before.
            moment += 1
            for path in stage_files(work, level, stage):
                os.utime(path, (moment, moment))
        with open(stamp, "w") as handle:
            handle.write(previous)


if __name__ == "__main__":
    main()
