#!/usr/bin/env python3
"""Four-state simulation of llc_slice in Icarus Verilog: no control output unknown after reset."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

# Exit codes: 0 pass, 1 the design failed the check, 2 the check could not run
CHECK_FAILED = 1
TOOL_ERROR = 2

SCRIPT_DIR = Path(__file__).resolve().parent


def fail_tool(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(TOOL_ERROR)


def rtl_files(root):
    files = []
    for group in ("rtl/common", "rtl/models"):
        files += sorted((root / group).glob("*.sv"))

    # The ECC package comes ahead of the bank modules that import it
    package = root / "rtl/bank/llc_ecc_code_pkg.sv"
    files.append(package)
    files += [path for path in sorted((root / "rtl/bank").glob("*.sv")) if path != package]
    files += sorted((root / "rtl/top").glob("*.sv"))

    for path in files:
        if not path.is_file():
            fail_tool(f"missing source {path}")
    return files


def run(command, log_path, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        fail_tool(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail_tool(f"{command[0]} ran past {timeout} s")
    log_path.write_text(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="tree that holds rtl/")
    parser.add_argument("--build", default="build/own_checks/xcheck")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_models = Path(flow_home) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not cell_models.is_file():
        fail_tool(f"missing cell models {cell_models}")

    # Compile
    # The bench comes first so that its timescale covers the RTL, and the kit's sequential
    # models come last for the clock gate cell.
    started = time.time()
    image = build / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb",
               str(SCRIPT_DIR / "xcheck_tb.sv")]
    command += [str(path) for path in rtl_files(root)]
    command.append(str(cell_models))
    result = run(command, build / "compile.log", args.timeout)
    if result.returncode != 0 or not image.is_file():
        print(result.stdout[-3000:])
        fail_tool(f"iverilog failed, see {build / 'compile.log'}")
    compiled = time.time()

    # Simulate
    result = run(["vvp", "-n", str(image)], build / "sim.log", args.timeout)
    finished = time.time()
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    print(f"XCHECK time: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")

    if result.returncode != 0:
        fail_tool(f"vvp exited with {result.returncode}, see {build / 'sim.log'}")
    verdicts = [line for line in lines if line.startswith(("XCHECK PASS", "XCHECK FAIL"))]
    if len(verdicts) != 1:
        fail_tool(f"no single verdict in {build / 'sim.log'}")
    if verdicts[0].startswith("XCHECK FAIL: the traffic") or "watchdog" in verdicts[0]:
        sys.exit(TOOL_ERROR)
    if verdicts[0].startswith("XCHECK FAIL"):
        sys.exit(CHECK_FAILED)
    sys.exit(0)


if __name__ == "__main__":
    main()
