#!/usr/bin/env python3
"""The files a hand-off is made from against those that a level's sign-off judged."""

import argparse
import json
import sys
from pathlib import Path

from manifest import digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    report = json.loads(Path(arguments.report).read_text())
    if report.get("name") != arguments.level:
        raise ValueError(f"{arguments.report} is the report of {report.get('name')}, not {arguments.level}")
    judged = report["inputs"]

    # Sign-off records each input under its path in the build, and a try may hand off a copy
    # kept elsewhere, so a file is matched by its name and checksum.
    faults = []
    for name in arguments.files:
        path = Path(name)
        candidates = {key: value for key, value in judged.items() if Path(key).name == path.name}
        if not candidates:
            faults.append(f"sign-off read no file named {path.name}")
            continue
        if digest(path) not in candidates.values():
            faults.append(f"{path} differs from the {' or '.join(sorted(candidates))} that sign-off judged")

    print(f"signoff_match: {arguments.level} sign-off verdict {report.get('verdict')} in {arguments.report}")
    for fault in faults:
        print(f"signoff_match: FAIL, {fault}")
    if not faults:
        print(f"signoff_match: {len(arguments.files)} files of {arguments.level} are those that sign-off judged")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"signoff_match: cannot run: {error}")
        sys.exit(2)
