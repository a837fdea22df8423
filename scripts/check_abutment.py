#!/usr/bin/env python3
"""Seam between two stacked haarlem_ce instances: carrier-bus pins, M9 straps and the carrier-bus timing."""

import argparse
import bisect
import os
import re
import sys
from pathlib import Path

TOLERANCE = 0.0005
WINDOW_ROW = "arrival window between neighbouring instances"
EDGES = ("rise", "fall")


class Unreadable(Exception):
    pass


# LEF abstract

class Pin:
    def __init__(self, name):
        self.name = name
        self.shapes = []


def read_lef(path, macro_name=None):
    """Size and pin shapes (layer, x0, y0, x1, y1 in um from the lower-left corner) of one macro."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def after_semicolon(start):
        try:
            return tokens.index(";", start) + 1
        except ValueError:
            raise Unreadable(f"statement '{' '.join(tokens[start:start + 4])}' has no ';'")

    def number(token, where):
        try:
            return float(token)
        except ValueError:
            raise Unreadable(f"'{token}' is no number in {where}")

    macros = {}
    while position < len(tokens):
        token = tokens[position]
        if token == "PROPERTYDEFINITIONS":
            while tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                position += 1
                if position >= len(tokens):
                    raise Unreadable("PROPERTYDEFINITIONS has no END")
            position += 2
        elif token == "MACRO":
            name = tokens[position + 1]
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            position += 2
            while True:
                if position >= len(tokens):
                    raise Unreadable(f"MACRO {name} has no END")
                keyword = tokens[position]
                if keyword == "END" and tokens[position + 1:position + 2] == [name]:
                    position += 2
                    break
                if keyword == "SIZE":
                    if tokens[position + 2] != "BY":
                        raise Unreadable(f"SIZE of {name} is not 'W BY H'")
                    macro["size"] = (number(tokens[position + 1], "SIZE"), number(tokens[position + 3], "SIZE"))
                    position = after_semicolon(position)
                elif keyword == "ORIGIN":
                    macro["origin"] = (number(tokens[position + 1], "ORIGIN"), number(tokens[position + 2], "ORIGIN"))
                    position = after_semicolon(position)
                elif keyword == "PIN":
                    pin, position = read_lef_pin(tokens, position, number, after_semicolon)
                    macro["pins"][pin.name] = pin
                elif keyword == "OBS":
                    try:
                        position = tokens.index("END", position) + 1
                    except ValueError:
                        raise Unreadable(f"OBS of {name} has no END")
                else:
                    position = after_semicolon(position)
            macros[name] = macro
        else:
            position += 1

    if not macros:
        raise Unreadable("no MACRO")
    if macro_name is None and len(macros) > 1:
        raise Unreadable(f"{len(macros)} macros, name one of {', '.join(sorted(macros))}")
    name = macro_name or next(iter(macros))
    if name not in macros:
        raise Unreadable(f"no MACRO {name}")
    macro = macros[name]
    if macro["size"] is None:
        raise Unreadable(f"MACRO {name} has no SIZE")
    origin_x, origin_y = macro["origin"]
    for pin in macro["pins"].values():
        pin.shapes = [(layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
                      for layer, x0, y0, x1, y1 in pin.shapes]
    return name, macro["size"], macro["pins"]


def read_lef_pin(tokens, position, number, after_semicolon):
    pin = Pin(tokens[position + 1].replace("\\", ""))
    raw_name = tokens[position + 1]
    position += 2
    while True:
        if position >= len(tokens):
            raise Unreadable(f"PIN {pin.name} has no END")
        keyword = tokens[position]
        if keyword == "END" and tokens[position + 1:position + 2] == [raw_name]:
            return pin, position + 2
        if keyword == "PORT":
            position += 1
            layer = None
            while tokens[position:position + 1] != ["END"]:
                if position >= len(tokens):
                    raise Unreadable(f"PORT of PIN {pin.name} has no END")
                keyword = tokens[position]
                end = after_semicolon(position)
                fields = tokens[position + 1:end - 1]
                if keyword == "LAYER":
                    layer = fields[0]
                elif keyword in ("RECT", "POLYGON"):
                    if fields[:1] == ["MASK"]:
                        fields = fields[2:]
                    values = [number(field, f"PIN {pin.name}") for field in fields]
                    xs, ys = values[0::2], values[1::2]
                    if layer is None or len(values) < 4 or len(xs) != len(ys):
                        raise Unreadable(f"{keyword} of PIN {pin.name} is incomplete")
                    # A polygon is taken only when it is a plain rectangle
                    if keyword == "POLYGON" and not (len(set(xs)) == 2 and len(set(ys)) == 2 and len(xs) == 4):
                        raise Unreadable(f"PIN {pin.name} has a polygon that is no rectangle")
                    pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                position = end
            position += 1
        else:
            position = after_semicolon(position)


def touches(shape, edge, height):
    return shape[4] >= height - TOLERANCE if edge == "north" else shape[2] <= TOLERANCE


def span(shape):
    return f"{shape[1]:.3f} to {shape[3]:.3f}"


def same_x(a, b):
    return abs(a[1] - b[1]) <= TOLERANCE and abs(a[3] - b[3]) <= TOLERANCE


# Pins and straps

def check_pins(pins, height, bits):
    """Each cbus_out pin over its cbus_in pin. Returns the bits west to east and the problems."""
    inputs = {name[len("cbus_in_"):]: pin for name, pin in pins.items() if name.startswith("cbus_in_")}
    outputs = {name[len("cbus_out_"):]: pin for name, pin in pins.items() if name.startswith("cbus_out_")}
    problems = []
    places = {}
    for bit in sorted(set(inputs) | set(outputs)):
        if bit not in outputs or bit not in inputs:
            have, lacks = ("cbus_in_", "cbus_out_") if bit not in outputs else ("cbus_out_", "cbus_in_")
            problems.append(f"{have}{bit} has no {lacks}{bit}")
            continue
        south = [shape for shape in inputs[bit].shapes if touches(shape, "south", height)]
        north = [shape for shape in outputs[bit].shapes if touches(shape, "north", height)]
        if len(south) != 1 or len(north) != 1:
            for side, name, found in (("south", "cbus_in_", south), ("north", "cbus_out_", north)):
                if len(found) != 1:
                    problems.append(f"{name}{bit} has {len(found)} shapes on the {side} edge, not one")
            continue
        south, north = south[0], north[0]
        places[bit] = south[1]
        if north[0] != south[0]:
            problems.append(f"cbus_out_{bit} is on {north[0]} and cbus_in_{bit} on {south[0]}")
        if not same_x(north, south):
            width_out, width_in = north[3] - north[1], south[3] - south[1]
            if abs(width_out - width_in) > TOLERANCE:
                problems.append(f"cbus_out_{bit} is {width_out:.3f} um wide and cbus_in_{bit} {width_in:.3f} um")
            else:
                shift = north[1] - south[1]
                problems.append(f"cbus_out_{bit} lies {abs(shift):.3f} um {'east' if shift > 0 else 'west'} of "
                                f"cbus_in_{bit} (x {span(north)} against {span(south)})")
    if bits is not None and len(inputs) != bits:
        problems.append(f"{len(inputs)} cbus_in pins, not {bits}")
    if not inputs and not outputs:
        problems.append("no carrier-bus pins")
    return sorted(places, key=places.get), problems


def check_straps(pins, supplies, layer, notch_x, top, bottom=0.0, top_name="the north edge",
                 bottom_name="the south edge"):
    """Straps that reach y = top against those that leave y = bottom."""
    problems = []
    north, south = [], []
    for net in supplies:
        if net not in pins:
            problems.append(f"no supply pin {net}")
            continue
        shapes = [shape for shape in pins[net].shapes if shape[0] == layer]
        north += [(net, shape) for shape in shapes if shape[4] >= top - TOLERANCE]
        south += [(net, shape) for shape in shapes if shape[2] <= bottom + TOLERANCE]
    if not north:
        problems.append(f"no {layer} strap of {' or '.join(supplies)} reaches {top_name}")

    def overlapping(shape, others):
        return [(net, other) for net, other in others if min(shape[3], other[3]) - max(shape[1], other[1]) > TOLERANCE]

    for net, shape in north:
        if any(other == net and same_x(shape, below) for other, below in south):
            continue
        met = overlapping(shape, south)
        if not met:
            problems.append(f"{net} strap at x {span(shape)} reaches {top_name} and no strap leaves {bottom_name} there")
        for other, below in met:
            whose = "its" if other == net else other
            problems.append(f"{net} strap at x {span(shape)} at {top_name} meets {whose} strap at x {span(below)} "
                            f"at {bottom_name}")

    under_notch = []
    for net, shape in south:
        if any(other == net and same_x(shape, above) for other, above in north):
            continue
        if shape[1] >= notch_x - TOLERANCE:
            under_notch.append(shape)
        elif not overlapping(shape, north):
            problems.append(f"{net} strap at x {span(shape)} leaves {bottom_name} and no strap reaches {top_name} there")
    return len(north), under_notch, problems


def strap_reach(pins, supplies, layer):
    """Highest end and lowest start of the straps."""
    shapes = [shape for net in supplies if net in pins for shape in pins[net].shapes if shape[0] == layer]
    if not shapes:
        return None
    return max(shape[4] for shape in shapes), min(shape[2] for shape in shapes)


def read_notch(args):
    if args.notch:
        x, y = (float(value) for value in args.notch.split(","))
        return x, y
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_floorplan import read_settings
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    _, numbers = read_settings(args.settings, "notch_x notch_y")
    return numbers["notch_x"], numbers["notch_y"]


# Integration notes

def list_table_rows(text):
    """Rows of every list table, each a list of its cells' text."""
    rows, row, indent = [], None, None
    for line in text.splitlines():
        start = re.match(r"^(\s*)\* - ?(.*)$", line)
        if start:
            row, indent = [start.group(2)], len(start.group(1))
            rows.append(row)
            continue
        if row is None or not line.strip():
            continue
        depth = len(line) - len(line.lstrip())
        cell = re.match(r"^\s*- ?(.*)$", line)
        if cell and depth == indent + 2:
            row.append(cell.group(1))
        elif depth > indent:
            row[-1] += " " + line.strip()
        else:
            row = None
    return [[" ".join(cell.split()) for cell in row] for row in rows]


def read_window(path):
    """The clock arrival window in ps, or the reason there is none."""
    try:
        text = Path(path).read_text(encoding="utf-8")
    except OSError as error:
        return None, f"cannot read {path} ({error.strerror})"
    rows = [row for row in list_table_rows(text) if WINDOW_ROW in row[0].lower()]
    if not rows:
        return None, f"no list-table row of {path} names the '{WINDOW_ROW}'"
    values = set()
    for row in rows:
        match = re.fullmatch(r"±\s*(\d+(?:\.\d+)?)\s*ps", row[1]) if len(row) > 1 else None
        if not match:
            return None, f"the window row of {path} gives '{row[1] if len(row) > 1 else ''}', not '±N ps'"
        values.add(float(match.group(1)))
    if len(values) > 1:
        return None, f"{len(rows)} window rows in {path} disagree: {', '.join(f'±{value:g} ps' for value in sorted(values))}"
    return values.pop(), None


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\\s*\n|\\', re.S)


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group()
        if token.startswith("\\"):
            if not token.endswith("\n"):
                raise Unreadable(f"stray backslash at line {line}")
            continue
        tokens.append((token, line))
    tokens.append(("", line))

    def fail(index, what):
        raise Unreadable(f"{what} at line {tokens[index][1]} ('{tokens[index][0]}')")

    def text_of(token):
        return re.sub(r"\\\s*\n", " ", token[1:-1]) if token.startswith('"') else token

    def statements(index, group):
        while True:
            token, line = tokens[index]
            if token == "}":
                return index + 1
            if token == "":
                if group.kind == "":
                    return index
                fail(index, f"{group.kind} group from line {group.line} is not closed")
            if not re.fullmatch(r"[A-Za-z_]\w*", token):
                fail(index, "expected an attribute or group name")
            following = tokens[index + 1][0]
            if following == ":":
                index += 2
                value = []
                while tokens[index][0] not in (";", "}", "") and (not value or tokens[index][1] == line):
                    value.append(text_of(tokens[index][0]))
                    index += 1
                if not value:
                    fail(index, f"attribute {token} has no value")
                if tokens[index][0] == ";":
                    index += 1
                group.attributes[token] = " ".join(value)
            elif following == "(":
                index += 2
                args = []
                while tokens[index][0] != ")":
                    if tokens[index][0] in ("", "{", "}", ";"):
                        fail(index, f"'{token}(' is not closed")
                    if tokens[index][0] != ",":
                        args.append(text_of(tokens[index][0]))
                    index += 1
                index += 1
                if tokens[index][0] == "{":
                    child = Group(token, args, line)
                    index = statements(index + 1, child)
                    group.groups.append(child)
                elif tokens[index][0] == ";":
                    group.complex.setdefault(token, []).append(args)
                    index += 1
                elif tokens[index][1] > line or tokens[index][0] == "}":
                    group.complex.setdefault(token, []).append(args)
                else:
                    fail(index, f"expected ';' or '{{' after {token}(...)")
            else:
                fail(index, f"expected ':' or '(' after {token}")

    root = Group("", [], 0)
    statements(0, root)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise Unreadable("the file is not one library group")
    return libraries[0]


def scale(text, units, what):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{what} '{text}' is not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    """One lookup table, with its axes in ps and fF and its values in ps."""

    TIME_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
    LOAD_VARIABLES = ("total_output_net_capacitance",)

    def __init__(self, group, model, where):
        self.where = where
        if len(group.args) != 1:
            raise Unreadable(f"{where} names no template")
        template = group.args[0]
        if template == "scalar":
            self.variables = []
            source = Group("", [], 0)
        elif template in model.templates:
            source = model.templates[template]
            self.variables = []
            for number in (1, 2, 3):
                if f"variable_{number}" in source.attributes:
                    self.variables.append(source.attributes[f"variable_{number}"])
        else:
            raise Unreadable(f"{where} uses template {template}, which the library does not define")

        self.axes = []
        for number, variable in enumerate(self.variables, 1):
            if variable in self.TIME_VARIABLES:
                unit = model.time_scale
            elif variable in self.LOAD_VARIABLES:
                unit = model.load_scale
            else:
                raise Unreadable(f"{where} has the axis {variable}, which this check cannot look up")
            given = group.complex.get(f"index_{number}") or source.complex.get(f"index_{number}")
            if not given:
                raise Unreadable(f"{where} has no index_{number} for {variable}")
            axis = [unit * value for value in self.numbers(given[-1], where)]
            if not axis or any(b <= a for a, b in zip(axis, axis[1:])):
                raise Unreadable(f"index_{number} of {where} is empty or not increasing")
            self.axes.append(axis)

        if len(group.complex.get("values", [])) != 1:
            raise Unreadable(f"{where} has no values, or more than one")
        rows = [self.numbers([row], where) for row in group.complex["values"][0]]
        if len(self.axes) == 0:
            values = [value for row in rows for value in row]
            if len(values) != 1:
                raise Unreadable(f"{where} is scalar and has {len(values)} values")
            self.values = values[0] * model.time_scale
        elif len(self.axes) == 1:
            values = [value for row in rows for value in row]
            if len(values) != len(self.axes[0]):
                raise Unreadable(f"{where} has {len(values)} values for {len(self.axes[0])} index points")
            self.values = [value * model.time_scale for value in values]
        elif len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise Unreadable(f"{where} is not {len(self.axes[0])} rows of {len(self.axes[1])} values")
            self.values = [[value * model.time_scale for value in row] for row in rows]
        else:
            raise Unreadable(f"{where} has three axes, which this check does not read")

    @staticmethod
    def numbers(args, where):
        try:
            return [float(value) for arg in args for value in arg.replace(",", " ").split()]
        except ValueError:
            raise Unreadable(f"{where} holds a value that is no number")

    def lookup(self, point, outside):
        """Interpolates within the table. A point off an axis is extrapolated from the end
        segment, as an STA tool does, and noted in outside."""
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise Unreadable(f"{self.where} is indexed by {variable}, which this lookup does not give")
            value = point[variable]
            if len(axis) > 1 and not axis[0] - TOLERANCE <= value <= axis[-1] + TOLERANCE:
                outside.append(f"{self.where}: {variable} {value:.3f} outside {axis[0]:g} to {axis[-1]:g}")
        return self.interpolate(self.axes, self.values, [point[variable] for variable in self.variables])

    def interpolate(self, axes, values, point):
        if not axes:
            return values
        axis, value = axes[0], point[0]
        if len(axis) == 1:
            return self.interpolate(axes[1:], values[0], point[1:])
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        low = self.interpolate(axes[1:], values[index], point[1:])
        high = self.interpolate(axes[1:], values[index + 1], point[1:])
        return low + (value - axis[index]) / (axis[index + 1] - axis[index]) * (high - low)


class Model:
    """Pins and timing groups of one cell of a Liberty file."""

    def __init__(self, path, cell_name):
        self.path = path
        library = parse_liberty(Path(path).read_text())
        self.name = library.args[0] if library.args else Path(path).stem
        corner = self.name.rsplit("_", 1)[-1]
        self.corner = corner.upper() if corner.lower() in ("ss", "tt", "ff") else self.name
        if "time_unit" not in library.attributes:
            raise Unreadable("no time_unit")
        self.time_scale = scale(library.attributes["time_unit"], {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6},
                                "time_unit")
        if "capacitive_load_unit" not in library.complex:
            raise Unreadable("no capacitive_load_unit")
        amount, unit = (library.complex["capacitive_load_unit"][-1] + ["", ""])[:2]
        self.load_scale = scale(f"{amount}{unit}", {"ff": 1.0, "pf": 1000.0}, "capacitive_load_unit")
        self.templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}

        cells = [cell for cell in library.children("cell") if cell_name is None or cell.args[:1] == [cell_name]]
        if len(cells) != 1:
            raise Unreadable(f"{len(cells)} cells named {cell_name}" if cell_name else f"{len(cells)} cells, name one")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group, None)
            elif group.kind in ("bus", "bundle"):
                for member in group.children("pin"):
                    self.add_pin(member, group)

    def add_pin(self, group, bus):
        for name in group.args:
            self.pins[name] = (group, bus)

    def pin(self, name):
        if name not in self.pins:
            raise Unreadable(f"no pin {name} in {self.name}")
        return self.pins[name]

    def capacitance(self, name, edge, early):
        """Capacitance of a pin for one edge, from the low end of its range for early timing and the high end
        for late timing."""
        group, bus = self.pin(name)
        for source in (group, bus):
            if source is None:
                continue
            ranges = source.complex.get(f"{edge}_capacitance_range")
            if ranges:
                values = Table.numbers(ranges[-1], f"{edge}_capacitance_range of {name}")
                if len(values) != 2:
                    raise Unreadable(f"{edge}_capacitance_range of {name} is not two values")
                return min(values) * self.load_scale if early else max(values) * self.load_scale
            for attribute in (f"{edge}_capacitance", "capacitance"):
                if attribute in source.attributes:
                    try:
                        return float(source.attributes[attribute]) * self.load_scale
                    except ValueError:
                        raise Unreadable(f"{attribute} of {name} is no number")
        raise Unreadable(f"pin {name} has no capacitance")

    def arcs(self, name, timing_type, clock):
        """Timing groups of a pin with this type and related clock pin."""
        group, bus = self.pin(name)
        found = [timing for source in (group, bus) if source is not None for timing in source.children("timing")
                 if timing.attributes.get("timing_type") == timing_type
                 and timing.attributes.get("related_pin", "").split() == [clock]]
        if not found:
            raise Unreadable(f"no {timing_type} arc from {clock} on {name}")
        return found

    def table(self, arc, kind, name):
        timing_type = arc.attributes["timing_type"]
        groups = arc.children(kind)
        if len(groups) != 1:
            raise Unreadable(f"{len(groups)} {kind} tables in a {timing_type} arc of {name}, not one")
        return Table(groups[0], self, f"{kind} of {timing_type} on {name}")


# Seam timing

def launch(model, bit, clock, clock_transition, early, outside):
    """Clock-to-output delay and output transition of each edge into the next instance's cbus_in pin, with no
    wire between. Where a pin has several arcs, as early and late ones, late timing takes the latest and
    early timing the earliest."""
    name = f"cbus_out_{bit}"
    arcs = model.arcs(name, "rising_edge", clock)
    result = {}
    for edge in EDGES:
        # The output pin's own capacitance counts into the net's load, as an STA tool sums it
        load = model.capacitance(name, edge, early) + model.capacitance(f"cbus_in_{bit}", edge, early)
        point = {"input_net_transition": clock_transition, "total_output_net_capacitance": load}
        timings = [(model.table(arc, f"cell_{edge}", name).lookup(point, outside),
                    model.table(arc, f"{edge}_transition", name).lookup(point, outside)) for arc in arcs]
        result[edge] = min(timings) if early else max(timings)
    return result, len(arcs)


def capture(model, bit, timing_type, clock, clock_transition, transitions, outside):
    name = f"cbus_in_{bit}"
    arcs = model.arcs(name, timing_type, clock)
    return {edge: max(model.table(arc, f"{edge}_constraint", name).lookup(
                {"related_pin_transition": clock_transition, "constrained_pin_transition": transitions[edge]}, outside)
                for arc in arcs)
            for edge in EDGES}


class Report:
    def __init__(self):
        self.failed = []

    def result(self, check, passed, text, reason=None):
        print(f"{'PASS' if passed else 'FAIL'}  {check:8s} {text}")
        if not passed:
            self.failed.append(f"{check}: {reason or text}")

    def problems(self, check, problems, passed_text, limit=8):
        if not problems:
            self.result(check, True, passed_text)
            return
        for problem in problems[:limit]:
            print(f"FAIL  {check:8s} {problem}")
        if len(problems) > limit:
            print(f"FAIL  {check:8s} and {len(problems) - limit} more")
        self.failed.append(f"{check}: {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--setup-model", required=True, help="Liberty model at the slow corner")
    parser.add_argument("--hold-model", required=True, help="Liberty model at the fast corner")
    parser.add_argument("--notes", default="doc/integration.rst",
                        help="integration document with the clock arrival window (default %(default)s)")
    parser.add_argument("--cell", default="haarlem_ce")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-transition", type=float, default=30.0,
                        help="transition at the clock pin in ps, for tables indexed by it (default %(default)s)")
    parser.add_argument("--period", type=float, default=1000.0, help="ps (default %(default)s)")
    parser.add_argument("--setup-uncertainty", type=float, default=30.0, help="ps (default %(default)s)")
    parser.add_argument("--hold-uncertainty", type=float, default=8.0, help="ps (default %(default)s)")
    parser.add_argument("--bits", type=int, help="number of carrier-bus bits that must be there")
    parser.add_argument("--supplies", default="VDD,VSS")
    parser.add_argument("--strap-layer", default="M9")
    parser.add_argument("--strap-gap", type=float, default=0.0,
                        help="um by which a strap may end short of the north or south edge (default %(default)s)")
    parser.add_argument("--notch", help="x,y of the notch's lower-left corner in um (default from --settings)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--no-extrapolation", action="store_true", help="fail on a lookup outside its table")
    args = parser.parse_args()
    report = Report()

    # Abstract
    try:
        macro, (width, height), pins = read_lef(args.lef, args.cell)
    except (OSError, Unreadable) as error:
        report.result("lef", False, f"{args.lef} unreadable: {error}")
        pins, bits = {}, []
    else:
        notch_x, notch_y = read_notch(args)
        print(f"{macro}: {width:.3f} x {height:.3f} um, notch from x {notch_x:.3f} above y {notch_y:.3f}")
        bits, problems = check_pins(pins, height, args.bits)
        layers = sorted({shape[0] for name in pins if name.startswith("cbus_") for shape in pins[name].shapes})
        report.problems("pins", problems, f"{len(bits)} cbus_out pins on the north edge over their cbus_in pins "
                                          f"(same x, layer and width, on {', '.join(layers)})")

        supplies = args.supplies.split(",")
        gap = args.strap_gap
        edges = [f"the {edge} edge" + (f" or within {gap:g} um of it" if gap else "") for edge in ("north", "south")]
        crossing, under_notch, problems = check_straps(pins, supplies, args.strap_layer, notch_x, height - gap, gap,
                                                       *edges)
        reach = strap_reach(pins, supplies, args.strap_layer)
        if reach:
            highest, lowest = reach
            seam = f"they end {height - highest:.3f} um below the north edge and start {lowest:.3f} um above the " \
                   f"south edge, a gap of {height - highest + lowest:.3f} um at every seam"
        if not crossing and reach:
            # Pair the straps between their own ends instead, to tell a gap at the seam from straps out of line
            inner, under_notch, problems = check_straps(pins, supplies, args.strap_layer, notch_x, highest, lowest,
                                                        f"y {highest:.3f}", f"y {lowest:.3f}")
            problems.insert(0, f"no {args.strap_layer} strap of {' or '.join(supplies)} reaches {edges[0]}: {seam}")
            print(f"note  straps   {inner} straps end at y {highest:.3f}, each over a strap of its net that starts at "
                  f"y {lowest:.3f}")
        report.problems("straps", problems, f"{crossing} {args.strap_layer} straps of {' and '.join(supplies)} reach "
                                            f"{edges[0]}, each over a strap of its net at {edges[1]}")
        if crossing and reach and height - highest + lowest > TOLERANCE:
            print(f"note  straps   {seam}, which the chip must bridge")
        if under_notch:
            tops = sorted({f"{shape[4]:.3f}" for shape in under_notch})
            print(f"note  straps   under the notch: {len(under_notch)} {args.strap_layer} "
                  f"strap{'s' if len(under_notch) > 1 else ''} ending at y {' and '.join(tops)}, short of the north edge")

    # Window
    window, reason = read_window(args.notes)
    if window is None:
        report.result("window", False, reason)
        judged = 0.0
    else:
        print(f"window: ±{window:g} ps between the clock arrivals of neighbouring instances ({args.notes})")
        judged = window

    # Models
    models = {}
    for role, path in (("setup", args.setup_model), ("hold", args.hold_model)):
        try:
            models[role] = Model(path, args.cell)
        except (OSError, Unreadable) as error:
            report.result("models", False, f"{path} unreadable: {error}")
    if len(models) < 2 or not bits:
        if not bits and len(models) == 2:
            report.result("timing", False, "no carrier-bus bit to time")
        print(f"abutment: FAIL ({'; '.join(report.failed)})")
        return 1
    slow, fast = models["setup"], models["hold"]
    print(f"setup from {slow.path} ({slow.corner}), hold from {fast.path} ({fast.corner}), "
          f"clock transition {args.clock_transition:g} ps")

    # Seam, bit by bit
    outside, unreadable, setup, hold, arc_counts = [], [], {}, {}, set()
    print(f"ps, slacks with the clock {'window' if window is not None else 'edges aligned'}; r and f give the "
          f"worst edge")
    print(f"{'bit':16s} {'clk->out':>9s} {'setup':>8s} {'slack':>8s}   {'clk->out':>9s} {'hold':>8s} {'slack':>8s}")
    print(f"{'':16s} {slow.corner:>9s} {'':>8s} {'':>8s}   {fast.corner:>9s}")
    for bit in bits:
        try:
            late, late_arcs = launch(slow, bit, args.clock, args.clock_transition, False, outside)
            early, early_arcs = launch(fast, bit, args.clock, args.clock_transition, True, outside)
            arc_counts.update((late_arcs, early_arcs))
            setup_times = capture(slow, bit, "setup_rising", args.clock, args.clock_transition,
                                  {edge: late[edge][1] for edge in EDGES}, outside)
            hold_times = capture(fast, bit, "hold_rising", args.clock, args.clock_transition,
                                 {edge: early[edge][1] for edge in EDGES}, outside)
        except Unreadable as error:
            unreadable.append(str(error))
            continue
        setup_edge = min(EDGES, key=lambda edge: -late[edge][0] - setup_times[edge])
        hold_edge = min(EDGES, key=lambda edge: early[edge][0] - hold_times[edge])
        setup[bit] = (args.period - args.setup_uncertainty - late[setup_edge][0] - setup_times[setup_edge], setup_edge)
        hold[bit] = (early[hold_edge][0] - hold_times[hold_edge] - args.hold_uncertainty, hold_edge)
        print(f"{bit:16s} {late[setup_edge][0]:8.1f}{setup_edge[0]} {setup_times[setup_edge]:8.1f} "
              f"{setup[bit][0] - judged:+8.1f}   {early[hold_edge][0]:8.1f}{hold_edge[0]} "
              f"{hold_times[hold_edge]:8.1f} {hold[bit][0] - judged:+8.1f}")
    report.problems("models", unreadable, f"every carrier-bus bit has its arcs and tables in {slow.name} and {fast.name}")
    if arc_counts - {1}:
        print(f"note  arcs     up to {max(arc_counts)} rising_edge arcs from {args.clock} on a cbus_out pin: setup takes "
              f"the latest, hold the earliest")

    # Summary
    # Without a window the slacks are still shown, with the clocks aligned, but not judged.
    for check, slacks, model, uncertainty in (("setup", setup, slow, args.setup_uncertainty),
                                              ("hold", hold, fast, args.hold_uncertainty)):
        if not slacks:
            continue
        bit = min(slacks, key=lambda name: slacks[name][0])
        slack = slacks[bit][0] - judged
        text = (f"worst slack {slack:+.1f} ps at {model.corner} on cbus_in_{bit} ({slacks[bit][1]}), "
                f"{uncertainty:g} ps uncertainty")
        if window is None:
            print(f"note  {check:8s} {text}, clocks aligned")
        else:
            report.result(check, slack >= 0, f"{text}, window ±{window:g} ps",
                          f"{slack:+.1f} ps at {model.corner} on cbus_in_{bit}")
    if outside:
        print(f"{'FAIL' if args.no_extrapolation else 'note'}  tables   {len(outside)} lookups extrapolated, "
              f"first {outside[0]}")
        if args.no_extrapolation:
            report.failed.append(f"tables: {len(outside)} lookups outside their tables")
    if setup and hold:
        limit_setup = min(slack for slack, _ in setup.values())
        limit_hold = min(slack for slack, _ in hold.values())
        largest = min(limit_setup, limit_hold)
        bound = "setup" if limit_setup < limit_hold else "hold"
        timed = f", over {len(setup)} of {len(bits)} bits" if unreadable else ""
        print(f"largest window: ±{largest:.1f} ps, bound by {bound}{timed}" if largest >= 0 else
              f"largest window: none, {bound} fails with the clocks aligned ({largest:+.1f} ps{timed})")

    if report.failed:
        print(f"abutment: FAIL ({'; '.join(report.failed)})")
        return 1
    print("abutment: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
