#!/usr/bin/env python3
"""Spacing of the release 1.2 rerouted nets to the clock nets, against the clock rule."""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unreadable(Exception):
    pass


# Technology LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.spacing = None
        self.lengths = None
        self.table = []

    def required(self, widths, runs):
        """LEF spacing between pairs of shapes, by the wider one's width and their run length."""
        if not self.table:
            if self.spacing is None:
                raise Unreadable(f"layer {self.name} has no spacing")
            return np.full(len(widths), self.spacing)
        thresholds = np.array([threshold for threshold, _ in self.table[1:]])
        rows = (widths[:, None] > thresholds[None, :]).sum(axis=1)
        columns = (runs[:, None] > np.array(self.lengths[1:])[None, :]).sum(axis=1)
        return np.array([spacings for _, spacings in self.table])[rows, columns]


def read_lef(path, units):
    with open(path) as stream:
        tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#;]+|;', stream.read())
                  if not token.startswith("#")]

    def dbu(value):
        return round(float(value) * units)

    layers = {}
    order = []
    vias = {}
    index = 0

    def statements_to_end(name):
        nonlocal index
        statements = []
        current = []
        while not (tokens[index] == "END" and tokens[index + 1] == name and not current):
            if tokens[index] == ";":
                statements.append(current)
                current = []
            else:
                current.append(tokens[index])
            index += 1
        index += 2
        return statements

    while index < len(tokens):
        word = tokens[index]
        if word == "LAYER":
            name = tokens[index + 1]
            index += 2
            layer = Layer(name)
            for statement in statements_to_end(name):
                if statement[0] == "TYPE":
                    layer.kind = statement[1]
                elif statement[0] == "WIDTH" and len(statement) == 2:
                    layer.width = dbu(statement[1])
                elif statement[0] == "SPACING" and len(statement) == 2:
                    layer.spacing = dbu(statement[1])
                elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                    # Thresholds stay fractional: 0.05975 um means a width of 60 nm or more.
                    at = statement.index("WIDTH")
                    layer.lengths = [float(value) * units for value in statement[2:at]]
                    rows = " ".join(statement[at:]).split("WIDTH")[1:]
                    for row in rows:
                        values = row.split()
                        if len(values) != len(layer.lengths) + 1:
                            raise Unreadable(f"spacing table of {name} in {path}")
                        layer.table.append((float(values[0]) * units, [dbu(value) for value in values[1:]]))
                elif statement[0] == "SPACINGTABLE":
                    raise Unreadable(f"spacing table of {name} in {path} is not by parallel run length")
            layers[name] = layer
            order.append(name)
        elif word == "VIA":
            name = tokens[index + 1]
            index += 2
            if tokens[index].upper() in ("DEFAULT", "GENERATE"):
                index += 1
            shapes = []
            layer = None
            for statement in statements_to_end(name):
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT" and layer:
                    x1, y1, x2, y2 = (dbu(value) for value in statement[1:5])
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif statement[0] in ("POLYGON", "VIARULE"):
                    shapes = None
                    break
            if shapes is not None:
                vias[name] = shapes
        elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            index += 2
            statements_to_end(tokens[index - 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index += 1
            statements_to_end(word)
        elif word == "END":
            index += 2
        else:
            while tokens[index] != ";":
                index += 1
            index += 1
    routing = [name for name in order if layers[name].kind == "ROUTING"]
    return layers, routing, vias


# DEF

def def_sections(path, wanted_nets):
    """Units, vias, non-default rules and the NETS entries for which wanted_nets(name, text) holds."""
    units = None
    vias = {}
    rules = {}
    nets = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    section = words[0]
                continue
            if stripped == "END " + section:
                section = None
                continue
            if stripped.startswith("- ") and not entry:
                entry = [stripped]
            elif entry:
                entry.append(stripped)
            if entry and stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                name = text.split()[1]
                if section == "VIAS":
                    vias[name] = text
                elif section == "NONDEFAULTRULES":
                    rules[name] = text
                elif wanted_nets(name, text):
                    nets[name] = text
    if units is None:
        raise Unreadable(f"no UNITS DISTANCE MICRONS in {path}")
    return units, vias, rules, nets


def read_rules(texts):
    """Width, spacing and wire extension by layer of each non-default rule."""
    rules = {}
    for name, text in texts.items():
        layers = {}
        for part in text.rstrip(";").split(" + ")[1:]:
            words = part.split()
            if words[0] != "LAYER":
                continue
            values = dict(zip(words[2::2], words[3::2]))
            unknown = set(values) - {"WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"}
            if unknown or "WIDTH" not in values:
                raise Unreadable(f"rule {name}: cannot read '{part}'")
            layers[words[1]] = {key: int(value) for key, value in values.items()}
        rules[name] = layers
    return rules


def read_def_vias(texts, lef_vias):
    """Metal and cut rectangles of the vias that the DEF defines, by RECT or by via rule."""
    vias = {}
    for name, text in texts.items():
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if "+ VIARULE" in text:
            fields = {part.split()[0]: part.split()[1:] for part in text.rstrip(";").split(" + ")[1:]}
            if "PATTERN" in fields:
                raise Unreadable(f"via {name} has a cut pattern")
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_width + (columns - 1) * space_x) // 2
            half_y = (rows * cut_height + (rows - 1) * space_y) // 2
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                shapes.append((layer, origin_x + shift_x - half_x - enclose_x, origin_y + shift_y - half_y - enclose_y,
                               origin_x + shift_x + half_x + enclose_x, origin_y + shift_y + half_y + enclose_y))
        if not shapes:
            raise Unreadable(f"via {name}: cannot read '{text}'")
        vias[name] = shapes
    return {**lef_vias, **vias}


def net_header(text):
    """Rule and use of a NETS entry, from its properties outside the wiring."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    return (rule.group(1) if rule else None), (use.group(1) if use else None)


def net_shapes(name, text, layers, vias, rules):
    """Rectangles of a net's regular wiring: (layer, x1, y1, x2, y2, kind, tapered).

    A path segment is the wire's width wide and runs past each end point by the rule's wire
    extension, or half the width, as DEF defines regular wiring.
    """
    rule_name, _ = net_header(text)
    if rule_name and rule_name not in rules:
        raise Unreadable(f"net {name}: no rule {rule_name}")
    rule = rules.get(rule_name, {})
    tokens = re.findall(r"\(|\)|[^\s()]+", text.rstrip(";"))
    shapes = []
    index = 0
    wiring = False
    layer = None
    point = None
    point_extension = None
    tapered = False
    own_rule = rule
    width = extension = 0

    def set_layer(new_layer):
        nonlocal layer, width, extension
        if new_layer not in layers or layers[new_layer].kind != "ROUTING":
            raise Unreadable(f"net {name}: unknown routing layer {new_layer}")
        layer = new_layer
        width = own_rule.get(layer, {}).get("WIDTH", layers[layer].width)
        extension = own_rule.get(layer, {}).get("WIREEXT", width // 2)

    def start_path(at):
        """Reads a path's layer and its TAPER, TAPERRULE, STYLE and MASK words."""
        nonlocal tapered, own_rule, point
        tapered = False
        own_rule = rule
        point = None
        new_layer = tokens[at]
        at += 1
        while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[at] == "TAPER":
                tapered = True
                own_rule = {}
                at += 1
                continue
            if tokens[at] == "TAPERRULE":
                if tokens[at + 1] not in rules:
                    raise Unreadable(f"net {name}: no rule {tokens[at + 1]}")
                tapered = True
                own_rule = rules[tokens[at + 1]]
            at += 2
        set_layer(new_layer)
        return at

    def read_point():
        nonlocal index
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        if len(values) not in (2, 3) or point is None and "*" in values:
            raise Unreadable(f"net {name}: point ( {' '.join(values)} )")
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        return x, y, (int(values[2]) if len(values) == 3 else None)

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("SHIELD", "SUBNET", "VPIN"):
                raise Unreadable(f"net {name}: + {keyword} is not handled")
            wiring = keyword in WIRING
            index = start_path(index + 2) if wiring else index + 2
            continue
        if not wiring:
            index += 1
            continue
        if token == "NEW":
            index = start_path(index + 1)
            continue

        # Wire from the last point
        if token == "(":
            x, y, own_extension = read_point()
            if point is not None and (x, y) != point:
                if x != point[0] and y != point[1]:
                    raise Unreadable(f"net {name}: diagonal wire on {layer}")
                start = extension if point_extension is None else point_extension
                end = extension if own_extension is None else own_extension
                half = width // 2
                if x == point[0]:
                    first, last = (start, end) if point[1] <= y else (end, start)
                    low, high = sorted((point[1], y))
                    shapes.append((layer, x - half, low - first, x - half + width, high + last, "wire", tapered))
                else:
                    first, last = (start, end) if point[0] <= x else (end, start)
                    low, high = sorted((point[0], x))
                    shapes.append((layer, low - first, y - half, high + last, y - half + width, "wire", tapered))
            point = (x, y)
            point_extension = own_extension
            continue

        # Patch at the last point
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                raise Unreadable(f"net {name}: RECT without its point")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, "patch", tapered))
            index += 7
            continue

        if token == "VIRTUAL":
            index += 1
            x, y, _ = read_point()
            point = (x, y)
            point_extension = None
            continue
        if token == "MASK":
            index += 2
            continue

        # Via at the last point; the path goes on from its other metal
        if token in vias:
            index += 1
            a, b, c, d = ORIENTATIONS["N"]
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                a, b, c, d = ORIENTATIONS[tokens[index]]
                index += 1
            if point is None:
                raise Unreadable(f"net {name}: via {token} without a point")
            metals = []
            for via_layer, x1, y1, x2, y2 in vias[token]:
                if via_layer not in layers:
                    raise Unreadable(f"via {token}: unknown layer {via_layer}")
                if layers[via_layer].kind != "ROUTING":
                    continue
                xs = sorted((a * x1 + b * y1, a * x2 + b * y2))
                ys = sorted((c * x1 + d * y1, c * x2 + d * y2))
                shapes.append((via_layer, point[0] + xs[0], point[1] + ys[0], point[0] + xs[1], point[1] + ys[1],
                               "via", tapered))
                metals.append(via_layer)
            if layer in metals and len(set(metals)) == 2:
                set_layer(next(metal for metal in metals if metal != layer))
            continue
        raise Unreadable(f"net {name}: cannot read '{token}' in its wiring")
    return shapes


# Spacing

def rect_text(shape, units):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value / units for value in shape[1:5]))


def pair_text(pair, units):
    shape, clock_shape = pair["shape"], pair["clock_shape"]
    kept = "" if pair["new"] else ", as in 1.1"
    return (f"{pair['net']} {shape[5]} {rect_text(shape, units)}{kept} to {pair['clock']} {clock_shape[5]}"
            f"{' tapered' if clock_shape[6] else ''} {rect_text(clock_shape, units)}")


def is_clock(text):
    rule, use = net_header(text)
    return use == "CLOCK" or rule is not None


def measure(shape, boxes, widths, rule_spacing, layer):
    """Spacing, required spacing and the LEF's part of it from one shape to every clock shape."""
    x1, y1, x2, y2 = shape[1:5]
    gap_x = np.maximum(0, np.maximum(boxes[:, 0] - x2, x1 - boxes[:, 2]))
    gap_y = np.maximum(0, np.maximum(boxes[:, 1] - y2, y1 - boxes[:, 3]))
    spacing = np.hypot(gap_x, gap_y)
    run = np.where(gap_x > 0, np.minimum(boxes[:, 3], y2) - np.maximum(boxes[:, 1], y1),
                   np.minimum(boxes[:, 2], x2) - np.maximum(boxes[:, 0], x1))
    lef = layer.required(np.maximum(widths, min(x2 - x1, y2 - y1)), run)
    return spacing, np.maximum(lef, rule_spacing), lef


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF", help="DEF of release 1.2")
    parser.add_argument("--before", required=True, help="DEF of release 1.1, to tell the new shapes")
    parser.add_argument("--changed", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = set(stream.read().split())
    if not changed:
        raise Unreadable(f"no nets in {args.changed}")
    units, via_texts, rule_texts, nets = def_sections(
        args.def_file, lambda name, text: name in changed or is_clock(text))
    layers, routing, lef_vias = read_lef(args.lef, units)
    vias = read_def_vias(via_texts, lef_vias)
    rules = read_rules(rule_texts)
    missing = sorted(changed - set(nets))
    if missing:
        raise Unreadable(f"rerouted nets not in {args.def_file}: {' '.join(missing[:5])}")
    clocks = sorted(name for name in nets if name not in changed)
    if not clocks:
        raise Unreadable(f"no clock nets in {args.def_file}")
    if any(is_clock(nets[name]) for name in changed):
        raise Unreadable("a rerouted net is a clock net itself")

    # Shapes
    # A shape of a rerouted net is new unless the same net has the same rectangle in 1.1.
    _, _, _, old_nets = def_sections(args.before, lambda name, text: name in changed)
    old_shapes = set()
    for name, text in old_nets.items():
        old_shapes.update((name,) + shape[:5] for shape in net_shapes(name, text, layers, vias, rules))
    measured = defaultdict(list)
    for name in sorted(changed):
        for shape in net_shapes(name, nets[name], layers, vias, rules):
            measured[shape[0]].append((name, shape, (name,) + shape[:5] not in old_shapes))
    shape_count = sum(len(shapes) for shapes in measured.values())
    new_count = sum(new for shapes in measured.values() for _, _, new in shapes)

    # The clock rule's own spacing holds for its nets' shapes, except on tapered paths
    clock_shapes = defaultdict(list)
    for name in clocks:
        rule_name, _ = net_header(nets[name])
        for shape in net_shapes(name, nets[name], layers, vias, rules):
            spacing = 0
            if rule_name and not shape[6]:
                spacing = rules[rule_name].get(shape[0], {}).get("SPACING", 0)
            clock_shapes[shape[0]].append((name, shape, spacing))

    # Measure
    # Every shape is held against every clock shape of its layer, by the Euclidean distance
    # of the rectangles, so a corner counts as much as a parallel run.
    rows = []
    violations = []
    for layer in routing:
        if not measured.get(layer):
            continue
        clock_list = clock_shapes.get(layer, [])
        if not clock_list:
            rows.append((layer, len(measured[layer]), 0, None, None))
            continue
        boxes = np.array([shape[1:5] for _, shape, _ in clock_list], dtype=np.int64)
        widths = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
        rule_spacing = np.array([spacing for _, _, spacing in clock_list], dtype=np.int64)
        closest = tightest = None
        for name, shape, new in measured[layer]:
            spacing, required, lef = measure(shape, boxes, widths, rule_spacing, layers[layer])
            for index in set(np.nonzero(spacing < required)[0]) | {int(np.argmin(spacing)),
                                                                  int(np.argmin(spacing - required))}:
                pair = {"spacing": float(spacing[index]), "required": int(required[index]), "lef": int(lef[index]),
                        "rule": int(rule_spacing[index]), "net": name, "shape": shape, "new": new,
                        "clock": clock_list[index][0], "clock_shape": clock_list[index][1]}
                pair["margin"] = pair["spacing"] - pair["required"]
                if closest is None or (pair["spacing"], pair["margin"]) < (closest["spacing"], closest["margin"]):
                    closest = pair
                if tightest is None or (pair["margin"], pair["spacing"]) < (tightest["margin"], tightest["spacing"]):
                    tightest = pair
                if pair["margin"] < 0:
                    violations.append(pair)
        rows.append((layer, len(measured[layer]), len(clock_list), closest, tightest))

    # Report
    with_rule = sum(net_header(nets[name])[0] is not None for name in clocks)
    print(f"clock nets: {len(clocks)}, {with_rule} of them with a non-default rule")
    print(f"rerouted nets: {len(changed)}, shapes measured: {shape_count}, new against 1.1: {new_count}")
    print()
    print(f"{'layer':<6}{'shapes':>7}{'clock':>8}{'closest':>9}{'rule':>7}  pair (um)")
    for layer, count, clock_count, closest, tightest in rows:
        if closest is None:
            print(f"{layer:<6}{count:>7}{clock_count:>8}{'-':>9}{'-':>7}  no clock shapes on the layer")
            continue
        print(f"{layer:<6}{count:>7}{clock_count:>8}{closest['spacing'] / units:>9.3f}"
              f"{closest['required'] / units:>7.3f}  {pair_text(closest, units)}")
        if tightest is not closest:
            print(f"{'':<21}{tightest['spacing'] / units:>9.3f}{tightest['required'] / units:>7.3f}  "
                  f"{pair_text(tightest, units)} (least margin)")
    print()
    for pair in sorted(violations, key=lambda item: (routing.index(item["shape"][0]), item["margin"])):
        if pair["rule"] >= pair["lef"]:
            source = f"clock rule {pair['rule'] / units:.3f}"
        elif pair["rule"]:
            source = f"LEF {pair['lef'] / units:.3f} (clock rule {pair['rule'] / units:.3f})"
        else:
            source = f"LEF {pair['lef'] / units:.3f}"
        print(f"violation on {pair['shape'][0]}: {pair_text(pair, units)} {pair['spacing'] / units:.3f} um "
              f"apart, {source}")

    tightest = min((row[4] for row in rows if row[4]), key=lambda pair: (pair["margin"], pair["spacing"]),
                   default=None)
    if tightest is None:
        raise Unreadable("no rerouted shape shares a layer with a clock shape")
    summary = (f"closest {tightest['spacing'] / units:.3f} um on {tightest['shape'][0]} "
               f"against {tightest['required'] / units:.3f}")
    if violations:
        hit = sorted({pair["shape"][0] for pair in violations}, key=routing.index)
        count = f"{len(violations)} violation" + ("s" if len(violations) > 1 else "")
        print(f"clock spacing: FAIL ({count} on {' '.join(hit)}, {summary})")
        return 1
    print(f"clock spacing: pass ({shape_count} shapes, {new_count} of them new, {summary})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock spacing: FAIL (cannot run: {type(error).__name__}: {error})")
        sys.exit(2)
