#!/usr/bin/env python3
"""Write an RTL file list in which est_error keeps its value through reset, which the reset check must find."""

import argparse
from pathlib import Path

UNIT = "rtl/frequency_interpolator.sv"
CLEARED = "      est_error <= 1'b0;\n"
HELD = "      est_error <= est_error;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="tb/rtl.f", help="list of the RTL files")
    parser.add_argument("--out", required=True, help="folder for the changed unit and its list")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text = Path(UNIT).read_text()
    if text.count(CLEARED) != 1:
        raise SystemExit(f"{UNIT}: expected one reset of est_error")
    changed = out / Path(UNIT).name
    changed.write_text(text.replace(CLEARED, HELD))

    files = [line.strip() for line in open(args.rtl) if line.strip()]
    (out / "rtl.f").write_text("".join(f"{changed if name == UNIT else name}\n" for name in files))
    print(f"est_error without reset: {out / 'rtl.f'}")


if __name__ == "__main__":
    main()
