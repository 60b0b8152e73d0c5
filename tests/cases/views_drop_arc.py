#!/usr/bin/env python3
"""Bad input for scripts/views_check.py: a copy of a Liberty view in which one input pin
has lost its setup checks, as write_timing_model writes it for an input under a setup
false path.

  views_drop_arc.py IN.lib OUT.lib PIN
"""

import re
import sys


def main():
    source, target, pin = sys.argv[1:4]
    text = open(source).read()
    start = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not start:
        sys.exit(f"views_drop_arc: no pin {pin} in {source}")
    depth, end = 1, start.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[start.end():end - 1]
    kept, dropped, position = [], 0, 0
    for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
        if timing.start() < position:
            continue
        depth, stop = 1, timing.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[stop], 0)
            stop += 1
        group = body[timing.start():stop]
        kept.append(body[position:timing.start()])
        if re.search(r'timing_type\s*:\s*setup_', group):
            dropped += 1
        else:
            kept.append(group)
        position = stop
    kept.append(body[position:])
    if not dropped:
        sys.exit(f"views_drop_arc: pin {pin} in {source} has no setup check to drop")
    with open(target, "w") as handle:
        handle.write(text[:start.end()] + "".join(kept) + text[end - 1:])
    print(f"views_drop_arc: dropped {dropped} setup check(s) of {pin} into {target}")


if __name__ == "__main__":
    main()
