#!/usr/bin/env python3
"""Copy a timing model with one arc shifted: every value of one table of one pin's timing group
moves by the same amount, which the Liberty agreement check must refuse."""

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("--pin", default="cbus_in_i[0]")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--table", default="rise_constraint")
    parser.add_argument("--shift", type=float, default=15.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    pin = text.find(f'pin("{args.pin}")')
    if pin < 0:
        sys.exit(f"no pin {args.pin} in {args.model}")
    pin_end = group_end(text, pin)
    for timing in re.finditer(r"timing\(\)", text[pin:pin_end]):
        start = pin + timing.start()
        end = group_end(text, start)
        if re.search(rf"timing_type : {args.timing_type};", text[start:end]):
            break
    else:
        sys.exit(f"no {args.timing_type} arc on {args.pin}")
    table = re.compile(rf"({args.table}\(\w+\) \{{\s*values\()(.*?)(\);)", re.S).search(text, start, end)
    if not table:
        sys.exit(f"no {args.table} table in the {args.timing_type} arc of {args.pin}")
    shifted = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group()) + args.shift:g}",
                     table.group(2))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:table.start(2)] + shifted + text[table.end(2):])
    print(f"{args.out}: {args.table} of the {args.timing_type} arc of {args.pin} shifted by {args.shift:g} ps")


if __name__ == "__main__":
    main()
