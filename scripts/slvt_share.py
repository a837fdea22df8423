#!/usr/bin/env python3
"""Share of SLVT cells in a gate netlist, against the specification's 25%."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    counts = {}
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        flavor = match.group(2)
        counts[flavor] = counts.get(flavor, 0) + 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt share: no standard cells found in {arguments.netlist}")
        return 1

    share = 100.0 * counts.get("SL", 0) / total
    flavors = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"slvt share: {share:.1f}% of {total} cells ({flavors}), limit {arguments.limit:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
