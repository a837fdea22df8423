#!/usr/bin/env python3
"""Copy of the 1.5 DEF with one new wire of a rerouted clock net moved one track onto a signal wire."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "eco" / "release_1_2"))
import clock_spacing as check  # noqa: E402


def vertical(shape):
    return shape[4] - shape[2] > shape[3] - shape[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--before", required=True, help="DEF of release 1.4")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--expect", required=True, help="file for the violation line that the check must print")
    args = parser.parse_args()

    changed = set(Path(args.changed).read_text().split())
    units, via_texts, rule_texts, nets = check.def_sections(args.def_file, lambda name, text: True)
    layers, _, lef_vias = check.read_lef(args.lef, units)
    vias = check.read_def_vias(via_texts, lef_vias)
    rules = check.read_rules(rule_texts)
    clocks = sorted(name for name in changed if check.is_clock(nets[name]))
    _, _, _, old_nets = check.def_sections(args.before, lambda name, text: name in clocks)

    # New wires of the rerouted clock nets
    wires = []
    for name in clocks:
        old = {shape[:5] for shape in check.net_shapes(name, old_nets.get(name, ""), layers, vias, rules)}
        wires += [(name, shape) for shape in check.net_shapes(name, nets[name], layers, vias, rules)
                  if shape[5] == "wire" and shape[:5] not in old]
    if not wires:
        sys.exit("move wire: no new wire of a rerouted clock net")
    layers_used = {shape[0] for _, shape in wires}

    # Wires of signal nets that the change left alone, so that only the clock side can see the move
    signal_wires = [(name, shape) for name, text in nets.items() if name not in changed and not check.is_clock(text)
                    for shape in check.net_shapes(name, text, layers, vias, rules)
                    if shape[5] == "wire" and shape[0] in layers_used]
    boxes = np.array([shape[1:5] for _, shape in signal_wires], dtype=np.int64)
    upright = boxes[:, 3] - boxes[:, 1] > boxes[:, 2] - boxes[:, 0]
    layer_of = np.array([shape[0] for _, shape in signal_wires])

    # Nearest parallel neighbour, one track away
    pairs = []
    for name, shape in wires:
        across, along = (0, 1) if vertical(shape) else (1, 0)
        run = np.minimum(boxes[:, along + 2], shape[along + 3]) - np.maximum(boxes[:, along], shape[along + 1])
        offset = (boxes[:, across] + boxes[:, across + 2] - shape[across + 1] - shape[across + 3]) // 2
        beside = (layer_of == shape[0]) & (upright == vertical(shape)) & (run > 0) & (offset != 0)
        for index in np.nonzero(beside)[0]:
            pairs.append((abs(int(offset[index])), -int(run[index]), name, shape, *signal_wires[index],
                          int(offset[index])))
    if not pairs:
        sys.exit("move wire: no new clock wire runs beside a signal wire")
    track = min(pair[0] for pair in pairs)

    # Edit the net's path, which names the moved coordinate once and repeats it as *
    text = Path(args.def_file).read_text()
    for _, _, name, shape, signal, other, offset in sorted(pair for pair in pairs if pair[0] == track):
        layer = shape[0]
        half = min(shape[3] - shape[1], shape[4] - shape[2]) // 2
        if vertical(shape):
            at, low, high = shape[1] + half, shape[2] + half, shape[4] - half
            paths = [f"( {at} {low} ) ( * {high} )", f"( {at} {high} ) ( * {low} )"]
            old_point, new_point = f"( {at} ", f"( {at + offset} "
            moved = (layer, shape[1] + offset, shape[2], shape[3] + offset, shape[4], "wire", False)
        else:
            at, low, high = shape[2] + half, shape[1] + half, shape[3] - half
            paths = [f"( {low} {at} ) ( {high} * )", f"( {high} {at} ) ( {low} * )"]
            old_point, new_point = f" {at} )", f" {at + offset} )"
            moved = (layer, shape[1], shape[2] + offset, shape[3], shape[4] + offset, "wire", False)
        start = re.search(rf"\n\s*- {re.escape(name)} ", text).start()
        end = text.index(";", start)
        pattern = rf"((?:NEW|ROUTED) {layer} )({'|'.join(re.escape(path) for path in paths)})(?=\s+NEW |\s*$)"
        found = re.findall(pattern, text[start:end])
        if len(found) == 1:
            path = found[0][1]
            entry = re.sub(pattern, lambda match: match.group(1) + path.replace(old_point, new_point, 1),
                           text[start:end])
            break
    else:
        sys.exit("move wire: no wire of the nearest pairs is found once in its path")

    Path(args.out).write_text(text[:start] + entry + text[end:])
    expect = (f"violation on {layer}: {name} wire {check.rect_text(moved, units)} to {signal} wire "
              f"{check.rect_text(other, units)}")
    Path(args.expect).write_text(expect + "\n")
    print(f"moved the {layer} wire {check.rect_text(shape, units)} of {name} by {offset / units:.3f} um, "
          f"one track, onto {signal} wire {check.rect_text(other, units)}")


if __name__ == "__main__":
    main()
