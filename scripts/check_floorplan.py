#!/usr/bin/env python3
"""Hold a placed haarlem_ce DEF to the floorplan: outline, notch, pins, SRAMs, scan chains, layers and utilization."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = ("outline", "notch", "pins", "macros", "chains", "layers", "utilization")
SETTINGS = ("die_width die_height notch_width notch_height notch_x notch_y core_margin grid_column_x grid_top_y "
            "grid_bottom_y grid_sram_width sram_height coef_sram_x coef_sram_y cbus_band_x cbus_band_width "
            "signal_layers clock_layers lef_dir tech_lef cell_lefs macro_lefs")
CBUS_FIELDS = (("i", 12), ("q", 12), ("index", 15), ("channel", 3), ("valid", 1), ("sos", 1), ("eos", 1), ("header", 19))
EST_FIELDS = (("valid", 1), ("sos", 1), ("eos", 1), ("error", 1), ("index", 15), ("h1_i", 12), ("h1_q", 12),
              ("h2_i", 12), ("h2_q", 12))
WEST_FIELDS = (("scan_in", 16), ("scan_out", 16), ("scan_en", 1), ("test_mode", 1), ("rst_n", 1), ("clk", 1),
               ("presetn", 1), ("pclk", 1), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1),
               ("apb_paddr", 12), ("apb_pwdata", 32), ("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1))
MASTERS = {"fakeram7_256x256": 8, "fakeram_256x128": 1}


def bits(prefix, fields):
    return [f"{prefix}{name}" if width == 1 else f"{prefix}{name}[{i}]" for name, width in fields for i in range(width)]


def read_settings(path, names=SETTINGS):
    """The flow's settings as Tcl computes them."""
    script = f"source {{{path}}}\nforeach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)
    numbers = {key: float(value) for key, value in values.items() if re.fullmatch(r"-?[\d.]+", value)}
    return values, numbers


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [part.strip() for part in match.group(1).split(";") if part.strip()] if match else []


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.S | re.M).group(1))]
    components = []
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    pins = {}
    for item in statements(text, "PINS"):
        name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
        net = re.search(r"\+ NET (\S+)", item).group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if layer and place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            box = [int(value) / units for value in layer.groups()[1:]]
            pins[name] = (net, layer.group(1), (x + box[0], y + box[1], x + box[2], y + box[3]))
    wires = []
    for section in ("SPECIALNETS", "NETS"):
        for item in statements(text, section):
            for layer, width, body in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)(.*?)(?=NEW|\Z)", item, re.S):
                points, last = [], (0, 0)
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                    last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                    points.append(last)
                if points:
                    half = int(width) / 2
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    wires.append((layer, (min(xs) - half) / units, (min(ys) - half) / units,
                                  (max(xs) + half) / units, (max(ys) + half) / units))
    nets = {}
    for item in statements(text, "NETS"):
        name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    return die, components, pins, wires, nets


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {check:12s} {text}")
        self.failures += not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="scan chain record of the flow (scan_chains.tsv)")
    parser.add_argument("--utilization", type=float, default=54.0, help="target over the notched core, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, percent")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    args = parser.parse_args()
    wanted = set(args.only.split(","))
    if wanted - set(CHECKS):
        parser.error(f"unknown checks: {', '.join(sorted(wanted - set(CHECKS)))}")

    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    values, settings = read_settings(args.settings)
    die, components, pins, wires, nets = read_def(args.def_file)
    report = Report()
    width, height = settings["die_width"], settings["die_height"]
    notch = (settings["notch_x"], settings["notch_y"], width, height)
    print(f"checking {args.def_file} against {args.settings}")

    if "outline" in wanted:
        expected = {(0, 0), (width, 0), (width, notch[1]), (notch[0], notch[1]), (notch[0], height), (0, height)}
        found = {(round(x, 3), round(y, 3)) for x, y in die}
        report.result("outline", found == {(round(x, 3), round(y, 3)) for x, y in expected},
                      f"die {width} x {height} um with a {settings['notch_width']} x {settings['notch_height']} um notch "
                      f"at the north-east corner ({len(die)} vertices)")

    sizes = lef_sizes([values["tech_lef"]] + values["cell_lefs"].split() + values["macro_lefs"].split())

    def box_of(component):
        name, master, x, y, orient = component
        w, h = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    if "notch" in wanted:
        cells = [c[0] for c in components if overlap(box_of(c), notch)]
        report.result("notch", not cells, f"no cell in the notch ({len(cells)} found{': ' + cells[0] if cells else ''})")
        inside = [name for name, (_, _, box) in pins.items() if overlap(box, notch)]
        report.result("notch", not inside, f"no pin in the notch ({len(inside)} found{': ' + inside[0] if inside else ''})")
        crossing = [w for w in wires if overlap(w[1:], notch)]
        report.result("notch", not crossing, f"no wire in the notch on any layer ({len(crossing)} found"
                      f"{': ' + crossing[0][0] if crossing else ''})")

    if "pins" in wanted:
        def side(name):
            x0, y0, x1, y1 = pins[name][2]
            tolerance = 0.1
            if y0 <= tolerance:
                return "south"
            if y1 >= height - tolerance:
                return "north"
            if x1 >= width - tolerance:
                return "east"
            if x0 <= tolerance:
                return "west"
            return "inside"

        def centre(name, axis):
            box = pins[name][2]
            return (box[axis] + box[axis + 2]) / 2

        groups = (("south", bits("cbus_in_", CBUS_FIELDS), 0), ("north", bits("cbus_out_", CBUS_FIELDS), 0),
                  ("east", bits("est_", EST_FIELDS), 1), ("west", bits("", WEST_FIELDS), 1))
        for edge, names, axis in groups:
            missing = [name for name in names if name not in pins]
            wrong = [name for name in names if name in pins and side(name) != edge]
            report.result("pins", not missing and not wrong,
                          f"{len(names)} pins on the {edge} edge ({len(missing)} missing, {len(wrong)} elsewhere"
                          f"{': ' + wrong[0] + ' on the ' + side(wrong[0]) if wrong else ''})")
            placed = [centre(name, axis) for name in names if name in pins]
            report.result("pins", all(a < b for a, b in zip(placed, placed[1:])),
                          f"{edge} pins in the order of the interface, {'west to east' if axis == 0 else 'south to north'}")
        pairs = list(zip(bits("cbus_in_", CBUS_FIELDS), bits("cbus_out_", CBUS_FIELDS)))
        moved = [a for a, b in pairs if a in pins and b in pins and abs(centre(a, 0) - centre(b, 0)) > 1e-3]
        report.result("pins", not moved, f"carrier bus at the same x offsets south and north ({len(moved)} differ)")
        band = (settings["cbus_band_x"], settings["cbus_band_x"] + settings["cbus_band_width"])
        outside = [a for a, _ in pairs if a in pins and not band[0] <= centre(a, 0) <= band[1]]
        report.result("pins", not outside, f"carrier bus within its band, x {band[0]:.2f} to {band[1]:.2f} um")
        high = [name for name in bits("est_", EST_FIELDS) if name in pins and pins[name][2][3] > notch[1]]
        report.result("pins", not high, "estimate port below the notch")

    if "macros" in wanted:
        macros = [c for c in components if c[1] in MASTERS]
        counts = {master: sum(c[1] == master for c in macros) for master in MASTERS}
        report.result("macros", counts == MASTERS, f"SRAMs found: {counts}")
        grid = [c for c in macros if c[1] == "fakeram7_256x256"]
        columns = [float(x) for x in values["grid_column_x"].split()]
        rows = (settings["grid_bottom_y"], settings["grid_top_y"])
        for index, x in enumerate(columns):
            stack = sorted((c for c in grid if abs(c[2] - x) < 1e-3), key=lambda c: c[3])
            orient = "FN" if index % 2 == 0 else "N"
            good = len(stack) == 2 and all(abs(c[3] - y) < 1e-3 for c, y in zip(stack, rows)) and all(c[4] == orient for c in stack)
            report.result("macros", good, f"grid column {index} at x {x} um: {len(stack)} SRAMs, orientation "
                          f"{'/'.join(c[4] for c in stack) or '-'} (wanted {orient}, pins facing "
                          f"{'east' if orient == 'FN' else 'west'})")
        west = all(box_of(c)[2] <= notch[0] for c in grid)
        report.result("macros", west, "grid SRAMs west of the notch")
        coef = [c for c in macros if c[1] == "fakeram_256x128"]
        below = bool(coef) and box_of(coef[0])[3] <= notch[1] and box_of(coef[0])[0] >= notch[0] - 1e-3
        report.result("macros", below, "coefficient SRAM in the south-east, below the notch")

    if "chains" in wanted:
        masters = {c[0]: c[1] for c in components}
        net_of = {(inst, pin): net for net, members in nets.items() for inst, pin in members}

        def repeater(inst):
            return re.match(r"(BUF|INV|HB)", masters.get(inst, "")) is not None

        def reaches(net, wanted_pin, forward, depth=12):
            """Whether the net meets a scan pin, past buffers and inverters that repair put in."""
            for inst, pin in nets.get(net, []):
                if pin == wanted_pin and inst != "PIN":
                    return True
                if depth and inst != "PIN" and repeater(inst) and (pin == "A") == forward:
                    further = net_of.get((inst, "Y" if forward else "A"))
                    if further and further != net and reaches(further, wanted_pin, forward, depth - 1):
                        return True
            return False

        stitched = sum(reaches(pins[f"scan_in[{i}]"][0], "SI", True) and reaches(pins[f"scan_out[{i}]"][0], "QN", False)
                       for i in range(16) if f"scan_in[{i}]" in pins and f"scan_out[{i}]" in pins)
        report.result("chains", stitched == 16, f"{stitched} of 16 scan chains run from scan_in to scan_out in the DEF")
        if args.chains:
            rows = [line.split("\t") for line in Path(args.chains).read_text().splitlines()
                    if line and not line.startswith(("#", "chain"))]
            clocks = {}
            for row in rows:
                clocks.setdefault(int(row[0]), set()).add(row[1])
            good = sorted(clocks) == list(range(16)) and all(clocks[i] == {"clk"} for i in range(15)) and clocks[15] == {"pclk"}
            report.result("chains", good, f"{len(clocks)} chains in the record, 15 on clk and chain 15 on pclk")

    if "layers" in wanted:
        low, high = (int(layer[1:]) for layer in values["signal_layers"].split("-"))
        clock_low, clock_high = (int(layer[1:]) for layer in values["clock_layers"].split("-"))
        report.result("layers", low >= 1 and high <= 7 and clock_high <= 7,
                      f"signal layers {values['signal_layers']}, clock layers {values['clock_layers']}, within M1 to M7")
        signal_pins = [name for name, (_, layer, _) in pins.items() if name not in ("VDD", "VSS") and layer not in
                       [f"M{i}" for i in range(1, 8)]]
        report.result("layers", not signal_pins, f"signal pins on M1 to M7 ({len(signal_pins)} elsewhere)")
        supply = [name for name in ("VDD", "VSS") if name in pins and pins[name][1] != "M9"]
        report.result("layers", not supply and "VDD" in pins and "VSS" in pins, "supply pins on M9")

    if "utilization" in wanted:
        margin = settings["core_margin"]
        core = (width - 2 * margin) * (height - 2 * margin) - settings["notch_width"] * settings["notch_height"]
        # Filler and decap cells fill what is left after routing, so they are not utilization
        counted = [c for c in components if not c[1].startswith(("FILLER", "DECAP"))]
        area = sum(sizes.get(c[1], (0, 0))[0] * sizes.get(c[1], (0, 0))[1] for c in counted)
        unknown = sorted({c[1] for c in counted if c[1] not in sizes})
        percent = 100 * area / core
        report.result("utilization", abs(percent - args.utilization) <= args.tolerance and not unknown,
                      f"{percent:.1f}% of the notched core of {core:.0f} um2 (target {args.utilization:g} "
                      f"+/- {args.tolerance:g}){'; no size for ' + unknown[0] if unknown else ''}")

    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
