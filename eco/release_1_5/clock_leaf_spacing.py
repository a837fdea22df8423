#!/usr/bin/env python3
"""Spacing of the release 1.5 rerouted nets to the clock nets, rerouted clock leaf nets included."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy as np

RELEASE_1_2 = Path(__file__).resolve().parent.parent / "release_1_2"
sys.path.insert(0, str(RELEASE_1_2))
import clock_spacing as check  # noqa: E402
from clock_spacing import Unreadable  # noqa: E402

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
PATCH = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
AFTER_POINT = re.compile(r"\) ([^\s()]+)")


# Signal nets

def start_signal_check(args, signals, folder):
    """The release 1.2 check on the rerouted signal nets alone, in a process of its own."""
    listing = Path(folder) / "signal_nets.txt"
    listing.write_text("".join(name + "\n" for name in sorted(signals)))
    command = [sys.executable, str(RELEASE_1_2 / "clock_spacing.py"), args.def_file, "--before", args.before,
               "--changed", str(listing), "--lef", args.lef]
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)


def finish_signal_check(process):
    """Report lines, verdict text and status of the release 1.2 check."""
    output, errors = process.communicate()
    lines = output.splitlines()
    verdict = re.fullmatch(r"clock spacing: (pass|FAIL) \((.*)\)", lines[-1]) if lines else None
    if process.returncode not in (0, 1, 2) or verdict is None:
        last = (errors.strip().splitlines() or ["no output"])[-1]
        raise Unreadable(f"release 1.2 check ended with status {process.returncode}: {last}")
    if process.returncode == 2:
        raise Unreadable(f"release 1.2 check: {verdict.group(2).removeprefix('cannot run: ')}")
    return lines[:-1], verdict.group(2), process.returncode


# Reach of a net's wiring

def lef_spacing(layer):
    """Widest spacing that the LEF asks for on a layer."""
    values = [layer.spacing or 0] + [value for _, spacings in layer.table for value in spacings]
    return max(values)


def wiring_box(text, via_reach, wire_reach):
    """Box of a net's wiring points, grown by as far as any of its shapes can lie past them."""
    points = POINT.findall(text)
    xs = [int(x) for x, _, _ in points if x != "*"]
    ys = [int(y) for _, y, _ in points if y != "*"]
    if not xs or not ys:
        return None
    grow = max([wire_reach]
               + [abs(int(extension)) for _, _, extension in points if extension]
               + [abs(int(value)) for patch in PATCH.findall(text) for value in patch]
               + [via_reach.get(word, 0) for word in AFTER_POINT.findall(text)])
    return min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow


def nets_within_reach(names, nets, targets, layers, vias, rules):
    """Those of the named nets whose wiring can come within the widest spacing of a target shape."""
    wire_reach = max([layer.width or 0 for layer in layers.values()]
                     + [value for rule in rules.values() for layer in rule.values() for value in layer.values()])
    via_reach = {name: max(abs(value) for shape in shapes for value in shape[1:5]) for name, shapes in vias.items()}
    kept = []
    boxes = []
    for name in names:
        box = wiring_box(nets[name], via_reach, wire_reach)
        if box is not None:
            kept.append(name)
            boxes.append(box)
    if not boxes:
        return []
    boxes = np.array(boxes, dtype=np.int64)
    hit = np.zeros(len(kept), dtype=bool)
    for layer, entries in targets.items():
        widest = lef_spacing(layers[layer])
        for _, shape, spacing in entries:
            grow = max(widest, spacing)
            hit |= ((boxes[:, 0] <= shape[3] + grow) & (boxes[:, 2] >= shape[1] - grow)
                    & (boxes[:, 1] <= shape[4] + grow) & (boxes[:, 3] >= shape[2] - grow))
    return [name for name, near in zip(kept, hit) if near]


# Clock nets

def clock_pair_text(pair, units):
    return (f"{pair['clock']} {pair['clock_shape'][5]} {check.rect_text(pair['clock_shape'], units)} to "
            f"{pair['net']} {pair['shape'][5]} {check.rect_text(pair['shape'], units)}")


def rule_source(pair, units):
    if pair["rule"] >= pair["lef"]:
        return f"clock rule {pair['rule'] / units:.3f}"
    if pair["rule"]:
        return f"LEF {pair['lef'] / units:.3f} (clock rule {pair['rule'] / units:.3f})"
    return f"LEF {pair['lef'] / units:.3f}"


def clock_check(args, clocks, nets, units, layers, routing, vias, rules):
    """New shapes of the rerouted clock nets against the signal shapes within reach."""

    # New shapes
    # A clock shape is new unless the same net has the same rectangle in the before DEF. The
    # clock rule's own spacing holds for it, except on tapered paths, as in the 1.2 check.
    _, _, _, old_nets = check.def_sections(args.before, lambda name, text: name in clocks)
    targets = defaultdict(list)
    shape_count = 0
    for name in sorted(clocks):
        old = set()
        if name in old_nets:
            old = {shape[:5] for shape in check.net_shapes(name, old_nets[name], layers, vias, rules)}
        rule_name, _ = check.net_header(nets[name])
        for shape in check.net_shapes(name, nets[name], layers, vias, rules):
            shape_count += 1
            if shape[:5] in old:
                continue
            spacing = 0
            if rule_name and not shape[6]:
                spacing = rules[rule_name].get(shape[0], {}).get("SPACING", 0)
            targets[shape[0]].append((name, shape, spacing))
    new_count = sum(len(entries) for entries in targets.values())

    # Signal shapes within reach
    signals = sorted(name for name, text in nets.items() if not check.is_clock(text))
    if not signals:
        raise Unreadable(f"no signal nets in {args.def_file}")
    near = nets_within_reach(signals, nets, targets, layers, vias, rules)
    signal_shapes = defaultdict(list)
    for name in near:
        for shape in check.net_shapes(name, nets[name], layers, vias, rules):
            signal_shapes[shape[0]].append((name, shape))

    # Measure
    rows = []
    violations = []
    for layer in routing:
        if not targets.get(layer):
            continue
        signal_list = signal_shapes.get(layer, [])
        if not signal_list:
            rows.append((layer, len(targets[layer]), 0, None, None))
            continue
        boxes = np.array([shape[1:5] for _, shape in signal_list], dtype=np.int64)
        widths = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
        closest = tightest = None
        for clock, clock_shape, own_spacing in targets[layer]:
            rule_spacing = np.full(len(boxes), own_spacing, dtype=np.int64)
            spacing, required, lef = check.measure(clock_shape, boxes, widths, rule_spacing, layers[layer])
            for index in set(np.nonzero(spacing < required)[0]) | {int(np.argmin(spacing)),
                                                                  int(np.argmin(spacing - required))}:
                pair = {"spacing": float(spacing[index]), "required": int(required[index]), "lef": int(lef[index]),
                        "rule": own_spacing, "clock": clock, "clock_shape": clock_shape,
                        "net": signal_list[index][0], "shape": signal_list[index][1]}
                pair["margin"] = pair["spacing"] - pair["required"]
                if closest is None or (pair["spacing"], pair["margin"]) < (closest["spacing"], closest["margin"]):
                    closest = pair
                if tightest is None or (pair["margin"], pair["spacing"]) < (tightest["margin"], tightest["spacing"]):
                    tightest = pair
                if pair["margin"] < 0:
                    violations.append(pair)
        rows.append((layer, len(targets[layer]), len(signal_list), closest, tightest))

    # Report
    lines = [f"rerouted clock nets: {len(clocks)}, shapes: {shape_count}, new against the before DEF: {new_count}",
             f"signal nets within reach of a new clock shape: {len(near)} of {len(signals)}", "",
             f"{'layer':<6}{'new':>7}{'signal':>8}{'closest':>9}{'rule':>7}  pair (um)"]
    for layer, count, signal_count, closest, tightest in rows:
        if closest is None:
            lines.append(f"{layer:<6}{count:>7}{signal_count:>8}{'-':>9}{'-':>7}  no signal shapes within reach")
            continue
        lines.append(f"{layer:<6}{count:>7}{signal_count:>8}{closest['spacing'] / units:>9.3f}"
                     f"{closest['required'] / units:>7.3f}  {clock_pair_text(closest, units)}")
        if tightest is not closest:
            lines.append(f"{'':<21}{tightest['spacing'] / units:>9.3f}{tightest['required'] / units:>7.3f}  "
                         f"{clock_pair_text(tightest, units)} (least margin)")
    lines.append("")
    for pair in sorted(violations, key=lambda item: (routing.index(item["clock_shape"][0]), item["margin"])):
        lines.append(f"violation on {pair['clock_shape'][0]}: {clock_pair_text(pair, units)} "
                     f"{pair['spacing'] / units:.3f} um apart, {rule_source(pair, units)}")

    tightest = min((row[4] for row in rows if row[4]), key=lambda pair: (pair["margin"], pair["spacing"]),
                   default=None)
    summary = "no signal shape within reach"
    if tightest:
        summary = (f"closest {tightest['spacing'] / units:.3f} um on {tightest['clock_shape'][0]} "
                   f"against {tightest['required'] / units:.3f}")
    if violations:
        hit = sorted({pair["clock_shape"][0] for pair in violations}, key=routing.index)
        count = f"{len(violations)} violation" + ("s" if len(violations) > 1 else "")
        return lines, f"{count} on {' '.join(hit)}, {summary}", 1
    return lines, f"{new_count} new shapes, {summary}", 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", help="DEF of release 1.5")
    parser.add_argument("--before", required=True, help="DEF of release 1.4, to tell the new shapes")
    parser.add_argument("--changed", required=True, help="nets whose wiring differs, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = set(stream.read().split())
    if not changed:
        raise Unreadable(f"no nets in {args.changed}")
    units, via_texts, rule_texts, nets = check.def_sections(args.def_file, lambda name, text: True)
    missing = sorted(changed - set(nets))
    if missing:
        raise Unreadable(f"rerouted nets not in {args.def_file}: {' '.join(missing[:5])}")
    layers, routing, lef_vias = check.read_lef(args.lef, units)
    vias = check.read_def_vias(via_texts, lef_vias)
    rules = check.read_rules(rule_texts)
    clocks = {name for name in changed if check.is_clock(nets[name])}
    signals = changed - clocks

    # Both parts
    # The 1.2 check reads the DEFs again in its own process, which runs beside the clock part.
    results = {}
    with tempfile.TemporaryDirectory() as folder:
        process = start_signal_check(args, signals, folder) if signals else None
        try:
            if clocks:
                results["clock"] = clock_check(args, clocks, nets, units, layers, routing, vias, rules)
            if process:
                results["signal"] = finish_signal_check(process)
        finally:
            if process and process.poll() is None:
                process.kill()
                process.wait()

    # Report
    titles = {"signal": f"rerouted signal nets against every clock net ({len(signals)}), by the release 1.2 check, "
                        "where 1.1 stands for the before DEF",
              "clock": f"rerouted clock nets against every signal net ({len(clocks)})"}
    for part in ("signal", "clock"):
        print(f"== {titles[part]}")
        if part not in results:
            print("none")
            print()
            continue
        lines, text, status = results[part]
        print("\n".join(lines))
        print(f"{part} nets: {'FAIL' if status else 'pass'} ({text})")
        print()

    failed = any(status for _, _, status in results.values())
    parts = "; ".join(f"{part} nets: {results[part][1] if part in results else 'none'}" for part in ("signal", "clock"))
    print(f"clock spacing: {'FAIL' if failed else 'pass'} ({parts})")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock spacing: FAIL (cannot run: {type(error).__name__}: {error})")
        sys.exit(2)
