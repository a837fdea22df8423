#!/usr/bin/env python3
"""Copy of the 1.2 DEF with one new M5 wire moved beside a clock trunk shape that keeps the clock rule."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_spacing as check  # noqa: E402

# Between the LEF's 24 nm and the clock rule's 48 nm on M5, so only the clock rule is broken
GAP = 36
LAYER = "M5"


def gap(first, second):
    dx = max(0, second[1] - first[3], first[1] - second[3])
    dy = max(0, second[2] - first[4], first[2] - second[4])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--before", required=True, help="DEF of release 1.1")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--expect", required=True, help="file for the violation line that the check must print")
    args = parser.parse_args()

    changed = set(Path(args.changed).read_text().split())
    units, via_texts, rule_texts, nets = check.def_sections(
        args.def_file, lambda name, text: name in changed or check.is_clock(text))
    layers, _, lef_vias = check.read_lef(args.lef, units)
    vias = check.read_def_vias(via_texts, lef_vias)
    rules = check.read_rules(rule_texts)
    _, _, _, old_nets = check.def_sections(args.before, lambda name, text: name in changed)

    # Vertical wires of the nets that the change creates, which are new as a whole
    wires = []
    for name in sorted(changed - set(old_nets)):
        for shape in check.net_shapes(name, nets[name], layers, vias, rules):
            if shape[0] == LAYER and shape[5] == "wire" and shape[4] - shape[2] > shape[3] - shape[1]:
                wires.append((name, shape))

    # Clock shapes that keep the rule: those of rule nets outside tapered paths
    targets = []
    for name, text in nets.items():
        rule, _ = check.net_header(text)
        spacing = rules[rule].get(LAYER, {}).get("SPACING") if rule else None
        if name in changed or not spacing:
            continue
        targets += [(name, shape, spacing) for shape in check.net_shapes(name, text, layers, vias, rules)
                    if shape[0] == LAYER and not shape[6]]

    # Nearest pair that runs side by side, of a wire that keeps the rule where it is
    best = None
    for name, shape in wires:
        if any(gap(shape, target) < spacing for _, target, spacing in targets):
            continue
        for clock, target, _ in targets:
            run = min(shape[4], target[4]) - max(shape[2], target[2])
            if run <= 0:
                continue
            distance = abs((shape[1] + shape[3]) - (target[1] + target[3])) // 2
            if best is None or distance < best[0]:
                best = (distance, name, shape, clock, target)
    if best is None:
        sys.exit(f"move wire: no new {LAYER} wire that keeps the rule runs beside a clock shape")
    _, name, shape, clock, target = best

    width = shape[3] - shape[1]
    old_x = (shape[1] + shape[3]) // 2
    if old_x >= (target[1] + target[3]) // 2:
        new_x = target[3] + GAP + width // 2
    else:
        new_x = target[1] - GAP - (width - width // 2)
    extension = layers[LAYER].width // 2
    low, high = shape[2] + extension, shape[4] - extension

    # Edit the net's path, which names the x once and repeats it as *
    text = Path(args.def_file).read_text()
    start = re.search(rf"\n\s*- {re.escape(name)} ", text).start()
    end = text.index(";", start)
    entry = text[start:end]
    pattern = re.compile(rf"((?:NEW|ROUTED) {LAYER} \( ){old_x}( (?:{low} \) \( \* {high}|{high} \) \( \* {low}) \))")
    if len(pattern.findall(entry)) != 1:
        sys.exit(f"move wire: the {LAYER} wire of {name} at x {old_x} is not found once")
    entry = pattern.sub(rf"\g<1>{new_x}\g<2>", entry)
    Path(args.out).write_text(text[:start] + entry + text[end:])

    moved = (LAYER, new_x - width // 2, shape[2], new_x - width // 2 + width, shape[4], "wire", False)
    expect = f"violation on {LAYER}: {name} wire {check.rect_text(moved, units)} to {clock} {target[5]}"
    Path(args.expect).write_text(expect + "\n")
    print(f"moved the {LAYER} wire of {name} from x {old_x / units:.3f} to {new_x / units:.3f} um, "
          f"{GAP / units:.3f} um from {clock} {target[5]} {check.rect_text(target, units)}")


if __name__ == "__main__":
    main()
