#!/usr/bin/env python3
"""Write haarlem_ce's pin order (edge, order, coordinates, layer) from a DEF, and hold it to the
pin order of the interface document: the same pins on each edge, in the same order, and the
carrier bus at the same x offsets south and north. Exits 1 on a difference."""

import argparse
import os
import re
import sys
from pathlib import Path

# Edges and the direction in which the document counts along them
AXES = {"south": 0, "north": 0, "east": 1, "west": 1}
DIRECTIONS = {0: "west to east", 1: "south to north"}


def expand(item):
    """``name[0..3]`` gives name[0] to name[3]."""
    match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
    if not match:
        return [item]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{index}]" for index in range(first, last + 1)]


def section(text, title):
    match = re.search(rf"^{title}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"no section '{title}' in the interface document")
    return match.group(1)


def port_edges(text):
    """Each port of the Ports table with its edge, as written there (a trailing * stands for several)."""
    edges = {}
    for row in re.split(r"^\s*\* - ", section(text, "Ports"), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        if len(cells) >= 5:
            for name in re.findall(r"``([^`]+)``", cells[0]):
                edges[name] = cells[4]
    return edges


def document_order(path):
    """{edge: [pin, ...]} in the document's order along each edge."""
    text = Path(path).read_text()
    prose = " ".join(section(text, "Pin order").split())
    edges = port_edges(text)
    shared = re.search(r"on the (\w+) and (\w+) edges", prose)
    order = {}
    for phrase, items in re.findall(r"([^.:]*(?:\.\.[^.:]*)*):\s*((?:``[^`]+``[,.\s]*)+)", prose):
        names = [name for item in re.findall(r"``([^`]+)``", items) for name in expand(item)]
        named = re.search(r"[Oo]n the (\w+) edge", phrase)
        sides = [named.group(1)] if named else list(shared.groups()) if "both edges" in phrase and shared else []
        if not sides:
            sys.exit(f"no edge named before the list '{items[:40]}...'")
        for side in sides:
            if DIRECTIONS[AXES[side]] not in phrase.lower():
                sys.exit(f"the {side} edge's list is not given {DIRECTIONS[AXES[side]]}")
            # Names that are no port, such as the carrier bus's fields, take the prefix of that edge's ports
            prefix = os.path.commonprefix([name.rstrip("*") for name, edge in edges.items() if edge == side])
            order[side] = [name if name.split("[")[0] in edges else prefix + name for name in names]
    return order


def transform(box, orient):
    """A pin shape placed with a DEF orientation, relative to its placement point."""
    x0, y0, x1, y1 = box
    corners = {"N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)], "E": [(-y0, x0), (-y1, x1)],
               "W": [(y0, -x0), (y1, -x1)], "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
               "FE": [(y0, x0), (y1, x1)], "FW": [(-y0, -x0), (-y1, -x1)]}[orient]
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(path):
    """Signal pins of a DEF, each with its layer and shape in um, and the die's bounding box."""
    pins, die, units = {}, None, 1000.0
    section_name = None
    statement = ""
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                section_name = "PINS"
            elif line.startswith("END PINS"):
                break
            elif section_name:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                name = re.match(r"\s*- (\S+)", statement).group(1).replace("\\", "")
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if "+ USE SIGNAL" in statement and layer and place:
                    x0, y0, x1, y1 = transform([int(value) for value in layer.groups()[1:]], place.group(3))
                    x, y = int(place.group(1)), int(place.group(2))
                    pins[name] = (layer.group(1), ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                statement = ""
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return pins, die


def edge_of(box, die, tolerance=0.1):
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    return "inside"


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--out", help="pin order file to write")
    args = parser.parse_args()

    expected = document_order(args.doc)
    pins, die = read_pins(args.def_file)
    found = {}
    for name, (layer, box) in pins.items():
        found.setdefault(edge_of(box, die), []).append(name)
    for side, names in found.items():
        names.sort(key=lambda name: centre(pins[name][1])[AXES.get(side, 0)])

    if args.out:
        lines = ["# edge\torder\tpin\tx_um\ty_um\tlayer"]
        for side in ("south", "north", "east", "west", "inside"):
            for order, name in enumerate(found.get(side, []), 1):
                x, y = centre(pins[name][1])
                lines.append(f"{side}\t{order}\t{name}\t{x:.3f}\t{y:.3f}\t{pins[name][0]}")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"wrote {args.out}: {len(pins)} signal pins")

    failures = 0
    for side in ("south", "north", "east", "west"):
        want, have = expected.get(side, []), found.get(side, [])
        first = next((i for i, (a, b) in enumerate(zip(want, have)) if a != b), min(len(want), len(have)))
        same = want == have
        detail = "" if same else (f"; first difference at place {first + 1}: document "
                                  f"{want[first] if first < len(want) else 'nothing'}, DEF "
                                  f"{have[first] if first < len(have) else 'nothing'}")
        print(f"{'PASS' if same else 'FAIL'}  {side:6s} {len(have)} pins in the DEF, {len(want)} in the document, "
              f"{DIRECTIONS[AXES[side]]}{detail}")
        failures += not same
    stray = sorted(found.get("inside", []))
    print(f"{'FAIL' if stray else 'PASS'}  every pin on the die's outer edges ({len(stray)} elsewhere"
          f"{': ' + stray[0] if stray else ''})")
    failures += bool(stray)

    paired = list(zip(expected.get("south", []), expected.get("north", [])))
    moved = [(a, b) for a, b in paired if a in pins and b in pins
             and abs(centre(pins[a][1])[0] - centre(pins[b][1])[0]) > 0.0005]
    print(f"{'FAIL' if moved else 'PASS'}  {len(paired)} south and north pins at the same x offsets ({len(moved)} differ"
          f"{': ' + ' and '.join(moved[0]) if moved else ''})")
    failures += bool(moved)

    print(f"pin order: {failures} failed" if failures else "pin order: as in the document")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
