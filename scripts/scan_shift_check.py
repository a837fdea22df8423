#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and check each scan_out."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
# Pattern: a one among LEAD zeros, then alternating bits; TAIL more shifts than twice the longest chain
LEAD = 24
TAIL = 32
CELL_MODELS = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v")
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
OWN_MODELS = ("tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_256x256.sv", "tb/models/fakeram_256x128.sv")


def read_chains(path):
    """Chain number to (clock, [inverted flags by position]), as scan_stitch.tcl writes them."""
    chains = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            chain, clock, position, inverted, _ = line.rstrip("\n").split("\t", 4)
            entry = chains.setdefault(int(chain), (clock, {}))
            if entry[0] != clock:
                raise SystemExit(f"scan shift: chain {chain} mixes clocks {entry[0]} and {clock}")
            entry[1][int(position)] = int(inverted)
    result = {}
    for chain, (clock, positions) in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            raise SystemExit(f"scan shift: chain {chain} has gaps in its positions")
        result[chain] = (clock, [positions[p] for p in range(len(positions))])
    missing = sorted(set(range(CHAINS)) - set(result))
    if missing:
        raise SystemExit(f"scan shift: no flops listed for chains {missing}")
    return result


def pattern(chain, cycles):
    """A single one, placed by chain number so that swapped chains differ, then alternating bits."""
    bits = [0] * LEAD
    bits[2 + chain] = 1
    bits += [(LEAD + k + 1) % 2 for k in range(cycles - LEAD)]
    return bits


def cell_models():
    """The kit's cell models where they lie; they cover the regular threshold flavour only."""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = [folder / name for name in CELL_MODELS]
    missing = [str(name) for name in files + [folder / SEQUENTIAL_MODELS] if not name.exists()]
    if missing:
        raise SystemExit(f"scan shift: cell models missing: {' '.join(missing)}")
    return files, folder / SEQUENTIAL_MODELS


def regular_flavour(netlist, out):
    """Copy of the netlist with every low and super-low threshold cell named as its regular twin."""
    text = Path(netlist).read_text()
    text = re.sub(r"(\b\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    out.write_text(text)


def judge(chains, patterns, observed, cycles):
    """Per chain: compared bits, mismatches and the first of them."""
    results = {}
    for chain, (clock, inverted) in chains.items():
        length = len(inverted)
        polarity = 1 - inverted[-1]
        column = CHAINS - 1 - chain
        compared = mismatches = 0
        first = None
        for shifts in range(length, cycles + 1):
            expected = str(patterns[chain][shifts - length] ^ polarity)
            actual = observed[shifts][column]
            compared += 1
            if actual != expected:
                mismatches += 1
                if first is None:
                    first = (shifts, expected, actual)
        results[chain] = (clock, length, polarity, compared, mismatches, first)
    return results


def apparent_length(chain, patterns, observed, cycles):
    """Shift count and polarity that would explain what came out, if any."""
    column = CHAINS - 1 - chain
    stream = "".join(observed[k][column] for k in range(cycles + 1))
    for polarity in (0, 1):
        sent = "".join(str(bit ^ polarity) for bit in patterns[chain])
        for length in range(1, cycles - TAIL + 1):
            if stream[length:] == sent[:cycles + 1 - length]:
                return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/haarlem_ce/haarlem_ce_placed.v")
    parser.add_argument("--chains", default="build/haarlem_ce/scan_chains.tsv", help="chain order and polarity")
    parser.add_argument("--out", default="build/dft/scan_shift", help="harness, copies and results")
    parser.epilog = "After --: the simulator's command line, which reads OUT/files.f."
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("give the simulator's command line after --")

    chains = read_chains(args.chains)
    longest = max(len(inverted) for _, inverted in chains.values())
    cycles = 2 * longest + TAIL
    patterns = {chain: pattern(chain, cycles) for chain in chains}

    # Harness inputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("scan_out.txt", "sim.log"):
        (out / name).unlink(missing_ok=True)
    with open(out / "pattern.txt", "w") as lines:
        for cycle in range(cycles):
            lines.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    (out / "scan_shift_config.svh").write_text(
        f"localparam int SHIFT_CYCLES = {cycles};\n"
        f"localparam string PATTERN_FILE = \"{out / 'pattern.txt'}\";\n"
        f"localparam string RESULT_FILE = \"{out / 'scan_out.txt'}\";\n")
    regular_flavour(args.netlist, out / "netlist.v")
    plain, sequential = cell_models()
    with open(out / "files.f", "w") as files:
        for name in [out / "netlist.v", *plain, *OWN_MODELS, "tb/scan_shift_tb.sv"]:
            files.write(f"{name}\n")
        # Library file, so that our clock gate model stands in for the kit's
        files.write(f"-v {sequential}\n")

    # Simulation
    print(f"scan shift: {args.netlist}, {len(chains)} chains, longest {longest}, {cycles} shifts")
    start = time.monotonic()
    with open(out / "sim.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    print(f"scan shift: simulation took {seconds:.1f} s, log {out / 'sim.log'}")
    observed = (out / "scan_out.txt").read_text().split() if (out / "scan_out.txt").exists() else []
    if run.returncode != 0 or len(observed) != cycles + 1:
        print(f"scan shift: the simulation ended with code {run.returncode} after {len(observed)} of {cycles + 1} samples")
        print(f"scan shift: 0 chains passed, {CHAINS} failed")
        return 1

    # Verdict
    results = judge(chains, patterns, observed, cycles)
    passed = failed = 0
    for chain, (clock, length, polarity, compared, mismatches, first) in results.items():
        sense = "inverted" if polarity else "true"
        if mismatches == 0:
            passed += 1
            print(f"chain {chain:2} {clock:4} {length:5} flops, scan_out {sense}: {compared} bits match")
            continue
        failed += 1
        shifts, expected, actual = first
        print(f"chain {chain:2} {clock:4} {length:5} flops, scan_out {sense}: {mismatches} of {compared} bits differ, "
              f"first after {shifts} shifts (expected {expected}, got {actual})")
        apparent = apparent_length(chain, patterns, observed, cycles)
        if apparent:
            print(f"chain {chain:2} behaves as {apparent[0]} flops with scan_out {'inverted' if apparent[1] else 'true'}")
    print(f"scan shift: {passed} chains passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
