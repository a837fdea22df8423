#!/usr/bin/env python3
"""Compares a patched DEF of a metal-only change with the released DEF.

Cells, pins, special nets and every section outside NETS must be equal, and the nets whose
pins or wiring differ must be exactly the changed set. The layers that the changed wiring
adds or takes away are the masks that the change touches. Exits 1 on any difference outside
the changed set.
"""

import argparse
import re
import sys
from collections import Counter

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Text before, between and after the sections of interest, and each section's entries."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    parts = {"other": []}
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split(" ", 1)[0]
        if word in SECTIONS:
            end = "END " + word
            body = []
            index += 1
            while lines[index] != end:
                body.append(lines[index])
                index += 1
            parts[word] = entries(body)
            parts["other"].append(line.split(" ")[0] + " <count>")
        elif not line.startswith("#"):
            parts["other"].append(line)
        index += 1
    return parts


def entries(body):
    """Entries of a section, by name, in order: each starts with '- NAME' and ends with ';'."""
    found = {}
    name = None
    for line in body:
        stripped = line.strip()
        if stripped.startswith("- ") and name is None:
            name = stripped.split()[1]
            found[name] = [line]
        elif name is not None:
            found[name].append(line)
        if name is not None and stripped.endswith(";"):
            name = None
    return {key: "\n".join(text) for key, text in found.items()}


def component(text):
    words = text.split()
    placement = ""
    for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
        if status in words:
            at = words.index(status)
            placement = " ".join(words[at:at + 6] if status != "UNPLACED" else words[at:at + 1])
    return words[1], words[2], placement


def split_net(text):
    """Pin list and the rest (wiring and properties) of a NETS entry."""
    body = text.strip()[2:].rstrip(";").strip()
    name = body.split()[0]
    at = body.find(" +")
    head = body if at < 0 else body[:at]
    rest = "" if at < 0 else body[at:]
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(name):]))
    return pins, " ".join(rest.split())


def read_lef_vias(path):
    """Layer order of the technology LEF and the layers of each of its vias."""
    order = []
    vias = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                order.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                current = words[1]
                vias[current] = set()
            elif current and words[0] == "LAYER":
                vias[current].add(words[1])
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    return order, vias


def def_vias(parts_other):
    """Layers of the vias that the DEF itself defines."""
    vias = {}
    inside = False
    for line in parts_other:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.strip().startswith("- "):
            name = line.split()[1]
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            layers = set(match.groups()) if match else set(re.findall(r"\+ RECT (\S+)", line))
            vias[name] = layers
    return vias


def elements(wiring, via_layers, order):
    """Shapes of a net's regular wiring: wire along each track line, vias and patches.

    Wire is merged along its track line, since the router may split a segment where it
    branches off without changing the metal.
    """
    shapes = Counter()
    lines = {}
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    index = 0
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in keywords:
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if layer is None:
                continue
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            new_point = (int(x), int(y))
            if point is not None and new_point != point:
                if new_point[1] == point[1]:
                    lines.setdefault((layer, "y", point[1]), []).append(tuple(sorted((point[0], new_point[0]))))
                else:
                    lines.setdefault((layer, "x", point[0]), []).append(tuple(sorted((point[1], new_point[1]))))
            point = new_point
            continue
        if token == "RECT" and layer is not None:
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:close]]
            shapes[("patch", layer, point) + tuple(values)] += 1
            index = close + 1
            continue
        if token in via_layers and layer is not None:
            layers = sorted(via_layers[token], key=lambda name: order.index(name) if name in order else 99)
            shapes[("via", token, point, tuple(layers))] += 1
            metals = [name for name in layers if name != layers[1]] if len(layers) == 3 else layers
            layer = metals[-1] if layer == metals[0] else metals[0]
            index += 1
            continue
        if token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE", "SHAPE", "+", "USE",
                     "NONDEFAULTRULE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE", "WEIGHT"):
            index += 1
            continue
        index += 1
    for key, spans in lines.items():
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            shapes[("wire",) + key + (start, end)] += 1
    return shapes


def layers_of(shapes):
    found = set()
    for shape in shapes:
        if shape[0] == "via":
            found.update(shape[3])
        else:
            found.add(shape[1])
    return found


def in_order(layers, order):
    return " ".join(sorted(layers, key=lambda name: order.index(name) if name in order else len(order)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("released", help="DEF of the released block")
    parser.add_argument("patched", help="DEF after the change")
    parser.add_argument("--changed", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--top-layer", help="highest metal that the changed wiring may use")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    released = read_def(args.released)
    patched = read_def(args.patched)
    faults = []

    # Everything outside the four sections
    if released["other"] != patched["other"]:
        differing = [line for line in set(released["other"]) ^ set(patched["other"])]
        faults.append("header and other sections differ: %d lines, first %s" % (len(differing), sorted(differing)[:3]))
        print("other sections: DIFFER (%d lines)" % len(differing))
    else:
        print("other sections (rows, tracks, vias, rules, blockages, groups): identical")

    # Components
    before = released["COMPONENTS"]
    after = patched["COMPONENTS"]
    moved = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
    gone = sorted(before.keys() - after.keys())
    added = sorted(after.keys() - before.keys())
    if moved or gone or added:
        print("components: DIFFER: %d changed, %d gone, %d added" % (len(moved), len(gone), len(added)))
        for name in (moved + gone + added)[:20]:
            print("  %s: %s -> %s" % (name, component(before[name]) if name in before else None,
                                      component(after[name]) if name in after else None))
        faults.append("components differ")
    else:
        print("components: identical (%d: name, master, place, orientation, status)" % len(before))

    for section in ("PINS", "SPECIALNETS"):
        if released[section] != patched[section]:
            names = sorted(name for name in released[section].keys() | patched[section].keys()
                           if released[section].get(name) != patched[section].get(name))
            print("%s: DIFFER: %s" % (section, " ".join(names[:20])))
            faults.append(section + " differ")
        else:
            print("%s: identical (%d entries)" % (section, len(released[section])))

    # Nets
    nets_before = released["NETS"]
    nets_after = patched["NETS"]
    differing = []
    pin_changes = []
    for name in sorted(nets_before.keys() | nets_after.keys()):
        text_before = nets_before.get(name)
        text_after = nets_after.get(name)
        if text_before == text_after:
            continue
        differing.append(name)
        pins_before = split_net(text_before)[0] if text_before else None
        pins_after = split_net(text_after)[0] if text_after else None
        if pins_before != pins_after:
            pin_changes.append(name)
    print("nets: %d before, %d after; %d differ (pins changed on %d): %s" % (
        len(nets_before), len(nets_after), len(differing), len(pin_changes), " ".join(differing)))
    outside = sorted(set(differing) - changed)
    missing = sorted(changed - set(differing))
    if outside:
        print("nets that differ outside the changed set: %s" % " ".join(outside[:50]))
        faults.append("%d nets outside the changed set differ" % len(outside))
    if missing:
        print("changed nets that did not change: %s" % " ".join(missing))
        faults.append("%d changed nets did not change" % len(missing))
    if not outside and not missing:
        print("nets that differ: exactly the changed set (%d)" % len(changed))

    # Layers of the changed wiring
    order, via_layers = read_lef_vias(args.lef)
    via_layers.update(def_vias(released["other"]))
    via_layers.update(def_vias(patched["other"]))
    new_layers = set()
    touched_layers = set()
    for name in sorted(changed):
        old = elements(split_net(nets_before[name])[1], via_layers, order) if name in nets_before else Counter()
        new = elements(split_net(nets_after[name])[1], via_layers, order) if name in nets_after else Counter()
        added_shapes = new - old
        removed_shapes = old - new
        new_layers |= layers_of(new)
        touched_layers |= layers_of(added_shapes + removed_shapes)
        print("  %-24s wiring on %-36s shapes added on %-36s removed on %s" % (
            name, in_order(layers_of(new), order) or "-", in_order(layers_of(added_shapes), order) or "-",
            in_order(layers_of(removed_shapes), order) or "-"))
    print("layers of the changed nets' wiring: %s" % in_order(new_layers, order))
    print("masks with shapes added or removed: %s" % in_order(touched_layers, order))
    if args.top_layer:
        above = [name for name in new_layers if order.index(name) > order.index(args.top_layer)]
        if above:
            print("changed wiring above %s: %s" % (args.top_layer, in_order(above, order)))
            faults.append("changed wiring above " + args.top_layer)

    if faults:
        print("def compare: FAIL (%s)" % "; ".join(faults))
        return 1
    print("def compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
