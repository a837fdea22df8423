#!/usr/bin/env python3
"""Netlist change of the ECO: the logic that the patched synthesis adds, as layout commands.

Synthesis of the patched RTL restructures logic far from the change, so the two syntheses
are compared by function, not by structure: both are simulated on the same values of
registers, ports and macro outputs, 8,192 patterns of independent bits and 8,192 in which
each bus holds a small number, so that comparisons between buses and address decodes come
true often too. The changed endpoints are the register, clock-gate and macro inputs and
output ports whose values differ, and those named in a list, for changes that the patterns
miss; every difference that the patterns show must be on the list.

Each changed endpoint and each new register gets the whole fan-in cone of the patched
synthesis, down to registers, ports and macros, as new cells. Layout repair renames and
inverts nets, and a net of the routed block matched by its simulated values can still differ
in rare cases, so no gate of the routed block is reused. The layout commands that use this
list take out the old logic that no longer drives anything, and the equivalence checks of
sign-off prove the result.
"""

import argparse
import functools
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def wildcard(pattern):
    """A name pattern in which * is the only special character."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def function(master):
    """Cell name without its drive strength and threshold, which layout may change."""
    return re.sub(r"x(\d+(p\d+)?|p\d+)_ASAP7_75t_\w+$", "", master)


ROUND = 8192
PATTERNS = 2 * ROUND
MASK = (1 << PATTERNS) - 1


def read_directions(files):
    """Output pins of every cell in the Liberty files, and their functions."""
    outputs = defaultdict(set)
    functions = {}
    cell = None
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as text:
            pin = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return outputs, functions


def seed_value(label):
    """Values of a register output, port or macro output: independent bits, then small numbers."""
    free = random.Random(hashlib.sha1(label.encode()).digest()).getrandbits(ROUND)
    match = re.match(r"(.*)\[(\d+)\](.*)$", label)
    bus, bit = (match.group(1) + match.group(3), int(match.group(2))) if match else (label, 0)
    bits = ((bus_numbers(bus) >> bit) & 1).astype(np.uint8)
    small = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
    return free | (small << ROUND)


@functools.lru_cache(maxsize=None)
def bus_numbers(bus):
    generator = np.random.default_rng(int.from_bytes(hashlib.sha1(("bus " + bus).encode()).digest()[:8], "little"))
    return generator.integers(0, 16, ROUND, dtype=np.int64)


class Netlist:
    def __init__(self, path, outputs, functions):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = unescape(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
                elif net:
                    connections[pin] = unescape(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = outputs
        self.functions = functions
        self.signature = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(("DFF", "SDF", "DHL", "DLL")):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fakeram"):
            return "macro"
        return "logic"

    def is_output(self, name, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(self.cells[name][0], ())

    def sign(self, net):
        """Values of the net over the patterns."""
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signature[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.signature[current] = seed_value(f"port {current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            if self.kind(name) != "logic":
                self.signature[current] = seed_value(f"source {name} {pin}")
                stack.pop()
                continue
            master, connections = self.cells[name]
            inputs = {p: n for p, n in connections.items() if not self.is_output(name, p)}
            waiting = [n for n in inputs.values() if n not in self.signature]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in self.functions:
                sys.exit(f"netlist change: no function for {master}/{pin}")
            values = {p: self.signature[n] for p, n in inputs.items()}
            self.signature[current] = eval(self.functions[(master, pin)], {}, values) & MASK
            stack.pop()
        return self.signature[net]

    def endpoints(self):
        """Every register, clock-gate and macro input and every output port, with its net."""
        points = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin, net in connections.items():
                if not self.is_output(name, pin):
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="logic netlist of the routed frozen block")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", required=True,
                        help="registers whose next state the patch changes, one pattern a line")
    parser.add_argument("--tcl", required=True, help="commands of the change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, functions = read_directions(args.liberty)
    before = Netlist(args.before, outputs, functions)
    after = Netlist(args.after, outputs, functions)
    layout = Netlist(args.layout, outputs, functions)

    # Endpoints whose cone changed, and registers that are new. A change that the patterns
    # miss, such as one behind a comparison of two buses, is named in the list; every change
    # that they do show must be on it too.
    listed = []
    for line in Path(args.changed).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            listed.append(line)
    seen = set()
    before_points = before.endpoints()
    changed = []
    new_registers = []
    for point, net in sorted(after.endpoints().items()):
        name, pin = point
        if name != "port" and name not in before.cells:
            if after.kind(name) != "register":
                sys.exit(f"netlist change: new {after.kind(name)} {name} is not handled")
            if name not in new_registers:
                new_registers.append(name)
            continue
        if name != "port" and after.kind(name) != before.kind(name):
            sys.exit(f"netlist change: {name} is a {before.kind(name)} before and a {after.kind(name)} after")
        if point not in before_points:
            sys.exit(f"netlist change: {name}/{pin} is a new endpoint")
        clock = pin in ("CLK", "clk")
        named = [pattern for pattern in listed if not clock and wildcard(pattern).fullmatch(name)]
        seen.update(named)
        differs = after.sign(net) != before.sign(before_points[point])
        if differs and not named:
            sys.exit(f"netlist change: {name}/{pin} differs but is not in {args.changed}")
        if differs or named:
            changed.append((point, net))
    unused = [pattern for pattern in listed if pattern not in seen]
    if unused:
        sys.exit(f"netlist change: {unused} in {args.changed} match no register of both netlists")
    removed = sorted(name for name in before.cells if name not in after.cells and before.kind(name) != "logic")
    if removed:
        sys.exit(f"netlist change: registers or macros removed: {removed[:5]}")

    # Logic to add: every gate behind a changed endpoint or a new register's input
    new_cells = {}
    net_names = {}

    def resolve(net):
        """Net name in the layout that carries this net of the patched synthesis."""
        if net in net_names:
            return net_names[net]
        if net in ("1'b0", "1'b1"):
            sys.exit("netlist change: a constant input is not handled")
        if net in after.ports:
            # an input reaches the logic through its port buffer in the layout
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and layout.cells[loads[0][0]][0].startswith("BUF"):
                buffer = loads[0][0]
                net_names[net] = next(n for p, n in layout.cells[buffer][1].items() if layout.is_output(buffer, p))
            else:
                net_names[net] = net
            return net_names[net]
        name, pin = after.driver[net]
        if after.kind(name) != "logic":
            if name in new_registers:
                net_names[net] = "eco_net_" + net.strip("_")
            else:
                found = layout.cells.get(name, (None, {}))[1].get(pin)
                if found is None:
                    sys.exit(f"netlist change: {name}/{pin} is not in the routed block")
                net_names[net] = found
            return net_names[net]
        net_names[net] = "eco_net_" + net.strip("_")
        master, connections = after.cells[name]
        new_cells[name] = master
        for input_pin, input_net in connections.items():
            if not after.is_output(name, input_pin):
                resolve(input_net)
        return net_names[net]

    moves = []
    for (name, pin), net in changed:
        moves.append((name, pin, resolve(net)))
    for name in new_registers:
        for pin, net in after.cells[name][1].items():
            if not after.is_output(name, pin):
                resolve(net)
            else:
                net_names[net] = "eco_net_" + net.strip("_")

    for name in new_cells:
        for pin, net in after.cells[name][1].items():
            if after.is_output(name, pin) and net not in net_names:
                net_names[net] = "eco_net_" + net.strip("_")

    def odb(name):
        """Instance name as the layout database keeps it, with brackets escaped."""
        return name.replace("[", "\\[").replace("]", "\\]")

    # Commands
    lines = [f"# Written by eco/netlist_change.py from {args.before} and {args.after}; do not edit",
             "set eco_block [ord::get_db_block]",
             "set eco_db [ord::get_db]",
             "set eco_new_cells {}",
             "set eco_new_registers {}",
             "set eco_moved_pins {}"]
    for name, master in sorted(new_cells.items()):
        lines.append(f"eco_add_cell {master} {{eco_{name.strip('_')}}}")
    for name in new_registers:
        lines.append(f"eco_add_register {after.cells[name][0]} {{{odb(name)}}}")
    for name, master in sorted(new_cells.items()):
        for pin, net in sorted(after.cells[name][1].items()):
            lines.append(f"eco_connect {{eco_{name.strip('_')}}} {pin} {{{net_names[net]}}}")
    for name in new_registers:
        for pin, net in sorted(after.cells[name][1].items()):
            if pin == "CLK":
                # the clock joins a leaf of the same gate, found beside the cell in the layout
                siblings = sorted(n for n, p in after.loads[net] if n in before.cells and after.kind(n) == "register")
                module = name.rsplit(".", 1)[0] + "."
                near = [n for n in siblings if n.startswith(module)]
                lines.append(f"eco_clock {{{odb(name)}}} {{{' '.join(odb(n) for n in near or siblings)}}}")
            else:
                lines.append(f"eco_connect {{{odb(name)}}} {pin} {{{net_names[net]}}}")
    for name, pin, net in moves:
        if name == "port":
            sys.exit(f"netlist change: output port {pin} changed, which is not handled")
        lines.append(f"eco_move {{{odb(name)}}} {pin} {{{net}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [f"endpoints changed: {len(changed)}, of which the patterns showed "
              f"{sum(after.sign(net) != before.sign(before_points[point]) for point, net in changed)}",
              f"registers added: {len(new_registers)}",
              f"gates added: {len(new_cells)}"]
    report += [f"  changed {name}/{pin}" for (name, pin), _ in changed]
    report += [f"  register {name}" for name in new_registers]
    cell_count = defaultdict(int)
    for master in new_cells.values():
        cell_count[master] += 1
    report += [f"  gate {master} x{count}" for master, count in sorted(cell_count.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:3]))


if __name__ == "__main__":
    main()
