#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan fault that the scan shift check must find."""

import argparse
import re
from pathlib import Path


def scan_input(text, instance):
    """Span of the net on the SI pin of one instance."""
    start = text.index(f"\\{instance} ")
    match = re.compile(r"\.SI\(([^()]*(?:\[\d+\])?)\)").search(text, start)
    return match.start(1), match.end(1)


def chain_members(path, chain):
    members = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] == str(chain):
            members.append(fields[4])
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/haarlem_ce/haarlem_ce_placed.v")
    parser.add_argument("--chains", default="build/haarlem_ce/scan_chains.tsv")
    parser.add_argument("--fault", choices=("bypass", "swap"), default="bypass",
                        help="bypass: chain 3 skips its flop at position 500; swap: scan_in 4 and 5 trade chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    if args.fault == "bypass":
        members = chain_members(args.chains, 3)
        skipped_start, skipped_end = scan_input(text, members[500])
        upstream = text[skipped_start:skipped_end]
        start, end = scan_input(text, members[501])
        text = text[:start] + upstream + text[end:]
    else:
        # The ports may reach the chains directly or through input buffers
        text = text.replace("(scan_in[4])", "(scan_in_swap)")
        text = text.replace("(scan_in[5])", "(scan_in[4])")
        text = text.replace("(scan_in_swap)", "(scan_in[5])")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.fault} fault written to {args.out}")


if __name__ == "__main__":
    main()
