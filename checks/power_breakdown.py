#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

from netlist import Netlist

GROUPS = ("clock tree", "sequential", "combinational", "macro")
BRANCHES = ("root", "delay above", "gate", "delay below", "register gates", "subtree", "leaf drivers", "SRAM chain")
COLUMNS = ("internal", "switching", "leakage", "total")

# The check's groups, as the timer's power report names them
CHECK_GROUPS = {"clock tree": "Clock", "sequential": "Sequential", "combinational": "Combinational"}
TOLERANCE = 0.01

# Unit gates are instantiated in the RTL as u_cell; any other gate comes from synthesis.
UNIT_GATE = re.compile(r"(^|\.)u_cell$")
REGISTER_GATE = re.compile(r"clockgate\$_\d+")
HOLD_MUXES = ("sg13g2_mux2_1", "sg13g2_mux2_2")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")


class Failure(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell is None:
                cell = {"pins": {}, "sequential": False, "gate": False, "clocks": set(), "memory": False,
                        "source": path}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s\[]+)[^")]*"?\s*\)', line)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    cell["pins"].setdefault(pin, "input")
                elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["sequential"] = True
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
                elif re.match(r"\s*memory\s*\(", line):
                    cell["memory"] = True
                elif pin is not None:
                    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    if re.match(r'\s*clock\s*:\s*"?true', line):
                        cell["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise Failure(f"no cell in {' '.join(paths)}")
    return cells


# NETLIST
class Level:
    def __init__(self, path, top, library, std_prefix):
        self.netlist = Netlist(path, top)
        self.top = top
        self.library = library
        missing = sorted({cell for cell, _ in self.netlist.instances.values() if cell not in library})
        if missing:
            raise Failure(f"no Liberty view of {', '.join(missing)}")
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.netlist.instances.items():
            for pin, net in pins.items():
                direction = library[cell]["pins"].get(pin.split("[")[0])
                if direction is None:
                    raise Failure(f"{name}: pin {pin} is not in the Liberty view of {cell}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for target, source in self.netlist.assigns.items():
            self.loads[source].extend(self.loads.get(target, []))
        self.std_prefix = std_prefix

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pins(self, name):
        return self.netlist.instances[name][1]

    def is_macro(self, name):
        cell = self.cell(name)
        return not cell.startswith(self.std_prefix) or self.library[cell]["memory"]

    def is_register(self, name):
        view = self.library[self.cell(name)]
        return view["sequential"] and not view["gate"] and not self.is_macro(name)

    def outputs(self, name):
        view = self.library[self.cell(name)]
        return [net for pin, net in self.pins(name).items() if view["pins"].get(pin.split("[")[0]) == "output"]


# CLOCK TREE
# Every cell between a clock port and a register or macro clock pin. A gate
# passes its clock from CLK to GCLK, and a register or macro ends the path.
class ClockTree:
    def __init__(self, level, ports):
        self.level = level
        self.parent = {}
        self.children = defaultdict(list)
        self.port = {}
        self.sinks = {}
        self.leaf_drivers = set()
        reached = {}
        for port in ports:
            if port not in level.loads:
                raise Failure(f"clock port {port} has no load in {level.top}")
            frontier = [(port, None)]
            while frontier:
                net, driver = frontier.pop()
                for name, pin in level.loads.get(net, []):
                    view = level.library[level.cell(name)]
                    base = pin.split("[")[0]
                    if level.is_macro(name) or (level.is_register(name) and base in view["clocks"]):
                        if base in view["clocks"] or level.is_macro(name):
                            self.sinks[(name, pin)] = (driver, port)
                            if driver is not None and level.is_register(name):
                                self.leaf_drivers.add(driver)
                        continue
                    if level.is_register(name):
                        continue
                    if view["gate"] and base not in view["clocks"]:
                        continue
                    if name in reached:
                        continue
                    reached[name] = driver
                    self.port[name] = port
                    for output in level.outputs(name):
                        frontier.append((output, name))

        # Only cells with a clock pin below them belong to the tree.
        kept = set()
        for driver, _ in self.sinks.values():
            while driver is not None and driver not in kept:
                kept.add(driver)
                driver = reached[driver]
        self.cells = kept
        for name in kept:
            self.parent[name] = reached[name]
            if reached[name] is not None:
                self.children[reached[name]].append(name)
        self.leaf_drivers &= kept
        self.branch = {}
        self.gate_of = {}
        for name in kept:
            self.branch[name], self.gate_of[name] = self._classify(name)

    def is_gate(self, name):
        return self.level.library[self.level.cell(name)]["gate"]

    def unit_gate_above(self, name):
        parent = self.parent[name]
        while parent is not None and not (self.is_gate(parent) and UNIT_GATE.search(parent)):
            parent = self.parent[parent]
        return parent

    def register_gate_above(self, name):
        parent = self.parent.get(name)
        while parent is not None:
            if self.is_gate(parent) and not UNIT_GATE.search(parent):
                return parent
            parent = self.parent[parent]
        return None

    def _gate_below(self, name):
        while not self.is_gate(name):
            below = self.children.get(name, [])
            if len(below) != 1:
                return None
            name = below[0]
        return name

    def _classify(self, name):
        above = self.unit_gate_above(name)
        if self.is_gate(name) and UNIT_GATE.search(name):
            return "gate", name
        if self.is_gate(name):
            return "register gates", above or "-"
        if above is None:
            if name.startswith("clock_delay"):
                gate = self._gate_below(name)
                if gate is not None:
                    return "delay above", gate
            return ("leaf drivers" if name in self.leaf_drivers else "root"), "-"
        if name.startswith("clock_delay"):
            return "delay below", above
        if name.startswith("sram_clock"):
            return "SRAM chain", above
        if name in self.leaf_drivers:
            return "leaf drivers", above
        return "subtree", above

    def register_sinks(self):
        return {name: driver for (name, pin), (driver, _) in self.sinks.items() if self.level.is_register(name)}


# POWER TABLES
def read_power(path):
    table = {}
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not rows.fieldnames or not expected <= set(rows.fieldnames):
            raise Failure(f"{path} lacks the columns {', '.join(sorted(expected))}")
        for row in rows:
            try:
                table[row["instance"]] = (row["cell"], tuple(float(row[f"{column}_w"]) for column in COLUMNS))
            except ValueError:
                raise Failure(f"{path}: unparsed row for {row['instance']}")
    if not table:
        raise Failure(f"{path} has no instance")
    return table


def split_instances(table):
    """Own cells, and each block instance's cells under their names inside it."""
    own, blocks = {}, defaultdict(dict)
    for name, row in table.items():
        if "/" in name:
            block, inner = name.split("/", 1)
            blocks[block][inner] = row
        else:
            own[name] = row
    return own, dict(blocks)


def mean_table(tables):
    names = set(tables[0])
    for table in tables[1:]:
        if set(table) != names:
            raise Failure("the partition instances hold different cells")
    return {name: (tables[0][name][0], tuple(sum(table[name][1][index] for table in tables) / len(tables)
                                             for index in range(4)))
            for name in names}


def add(total, values):
    for index in range(4):
        total[index] += values[index]


# WORKLOADS
def workload_tables(args, level):
    workloads = {}
    signoff = read_power(args.signoff_power)
    for spec in args.block_power:
        cell, path = spec.split("=", 1)
        block = read_power(path)
        values = [0.0] * 4
        for _, row in block.values():
            add(values, row)
        for name, (instance_cell, _) in list(signoff.items()):
            if instance_cell == cell:
                signoff[name] = (cell, tuple(values))
    workloads["signoff"] = {"cells": signoff, "blocks": {}}

    for spec in args.window_power:
        window, path = spec.split("=", 1)
        own, blocks = split_instances(read_power(path))
        if args.role == "partition":
            instances = sorted(name for name in blocks if blocks[name] and
                               all(inner in blocks[name] for inner in level.netlist.instances))
            if not instances:
                raise Failure(f"{path}: no instance of {level.top}")
            workloads[window] = {"cells": mean_table([blocks[name] for name in instances]),
                                 "instances": {name: blocks[name] for name in instances}, "blocks": {}}
        else:
            for name, (cell, _) in level.netlist.instances.items():
                if name in blocks and name not in own:
                    values = [0.0] * 4
                    for _, row in blocks[name].values():
                        add(values, row)
                    own[name] = (cell, tuple(values))
            workloads[window] = {"cells": own, "blocks": blocks}
    return workloads


# CLASSES
def classify(level, tree):
    classes = {}
    for name in level.netlist.instances:
        if level.is_macro(name):
            group = "macro"
        elif name in tree.cells:
            group = "clock tree"
        elif level.library[level.cell(name)]["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        if name.startswith("u_"):
            unit = name.split(".", 1)[0].split("/", 1)[0]
        elif name in tree.cells and tree.gate_of[name] != "-":
            unit = tree.gate_of[name].split(".", 1)[0]
        else:
            unit = "other"
        branch = tree.branch.get(name, "")
        gate = tree.gate_of.get(name, "")
        classes[name] = (group, unit, branch, gate)
    return classes


def physical_class(cell):
    return ("combinational", "other", "", "")


# The whole design's groups, with each block instance's cells in their own groups
def flat_groups(data, classes, block_classes):
    flat = defaultdict(float)
    for name, (cell, values) in data["cells"].items():
        if name in data["blocks"]:
            if cell not in block_classes:
                raise Failure(f"no classes of {cell} for {name}")
            for inner, (_, inner_values) in data["blocks"][name].items():
                if inner not in block_classes[cell]:
                    raise Failure(f"{name}/{inner} is not in the classes of {cell}")
                flat[block_classes[cell][inner]] += inner_values[3]
        else:
            flat[(classes.get(name) or physical_class(cell))[0]] += values[3]
    return flat


# HOLD BANKS
def hold_banks(level, tree):
    banks = defaultdict(list)
    muxes = {}
    for name in level.netlist.instances:
        if not level.is_register(name):
            continue
        pins = level.pins(name)
        data, output = pins.get("D"), pins.get("Q")
        if data is None or output is None or data not in level.drivers:
            continue
        mux, pin = level.drivers[data]
        if level.cell(mux) not in HOLD_MUXES or pin != "X":
            continue
        mux_pins = level.pins(mux)
        if mux_pins.get("A0") == output:
            load_value = 1
        elif mux_pins.get("A1") == output:
            load_value = 0
        else:
            continue
        net, load_value = enable_source(level, mux_pins["S"], load_value)
        banks[("mux", net, load_value)].append(name)
        muxes[name] = mux

    # Registers behind a gate of synthesis load only when that gate passes the clock.
    for name, driver in tree.register_sinks().items():
        gate = driver if driver is not None and tree.is_gate(driver) and not UNIT_GATE.search(driver) \
            else (tree.register_gate_above(driver) if driver is not None else None)
        if gate is not None:
            banks[("gate", gate, 1)].append(name)
    return banks, muxes


# A select is buffered into many nets, so a bank is grouped by the net that
# its select buffers and inverters start from.
def enable_source(level, net, load_value):
    while net in level.drivers:
        driver, _ = level.drivers[net]
        cell = level.cell(driver)
        if BUFFER.match(cell):
            net = level.pins(driver)["A"]
        elif INVERTER.match(cell):
            net = level.pins(driver)["A"]
            load_value = 1 - load_value
        else:
            break
    return net, load_value


def bank_enable(level, key):
    kind, name, value = key
    if kind == "mux":
        return name, value
    return level.pins(name)["GATE"], value


# VCD
def vcd_samples(path, scopes, signals, clocks, begin, end):
    """Share of rising clock edges in [begin, end) at which each signal has its
    load value, per scope. The value sampled is the one before the edge's step."""
    wanted = {}
    clock_codes = {}
    scope_stack = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope_stack.append(words[2])
            elif words[0] == "$upscope":
                scope_stack.pop()
            elif words[0] == "$var":
                scope = ".".join(scope_stack)
                if scope not in scopes:
                    continue
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                bits = [name] if width == 1 and (len(words) < 7 or not words[5].startswith("[")) else None
                if bits is None:
                    match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    high = int(match.group(1))
                    low = int(match.group(2)) if match.group(2) is not None else high
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                for offset, bit in enumerate(bits):
                    if bit in signals[scope]:
                        wanted.setdefault(code, []).append((scope, bit, offset, width))
                    if bit in clocks[scope]:
                        clock_codes.setdefault(code, []).append((scope, bit, offset, width))
            elif words[0] == "$enddefinitions":
                break

        found = {(entry[0], entry[1]) for registry in (wanted, clock_codes) for entries in registry.values()
                 for entry in entries}
        for scope in scopes:
            for signal in signals[scope] | clocks[scope]:
                if (scope, signal) not in found:
                    raise Failure(f"{signal} is not in the dump under {scope}")

        value = {}
        before = {}
        rose = set()
        edges = defaultdict(int)
        ones = defaultdict(int)
        unknown = defaultdict(int)
        time = 0

        def close_step():
            if begin <= time < end:
                for scope, clock in rose:
                    edges[(scope, clock)] += 1
                    for signal in signals[scope]:
                        if clocks_of[(scope, signal)] != clock:
                            continue
                        sample = before.get((scope, signal), value.get((scope, signal), "x"))
                        if sample == "1":
                            ones[(scope, signal)] += 1
                        elif sample != "0":
                            unknown[(scope, signal)] += 1

        clocks_of = signals.clock_of
        for line in stream:
            head = line[0] if line else ""
            if head == "#":
                close_step()
                rose.clear()
                before.clear()
                time = int(line[1:])
                if time >= end:
                    break
                continue
            if head in "01xzXZ":
                bits, code = line[0].lower(), line[1:].strip()
            elif head in "bB":
                bits, code = line[1:].split()
                bits = bits.lower()
            else:
                continue
            for registry, is_clock in ((wanted, False), (clock_codes, True)):
                for scope, name, offset, width in registry.get(code, ()):
                    # A vector's value is left-padded as the dump format defines.
                    padded = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")
                    bit = padded[offset]
                    key = (scope, name)
                    old = value.get(key, "x")
                    if is_clock:
                        if old == "0" and bit == "1":
                            rose.add(key)
                    elif key not in before:
                        before[key] = old
                    value[key] = bit
        close_step()
    return edges, ones, unknown


class Signals(dict):
    def __init__(self):
        super().__init__()
        self.clock_of = {}


# REPORT
def mw(value):
    return value * 1e3


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(f"{item:.6f}" if isinstance(item, float) else str(item) for item in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--role", choices=("partition", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port of the level")
    parser.add_argument("--signoff-power", required=True, help="sign-off's instance table")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json")
    parser.add_argument("--block-power", action="append", default=[], help="CELL=TSV, a block's sign-off table")
    parser.add_argument("--block-classes", action="append", default=[], help="CELL=TSV, a block's classes")
    parser.add_argument("--window-power", action="append", default=[], help="WINDOW=TSV of the whole design")
    parser.add_argument("--check-groups", action="append", default=[], help="WINDOW=JSON of the power check")
    parser.add_argument("--check-levels", action="append", default=[], help="WINDOW=JSON of the power check")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--vcd-scope", required=True, help="the top's scope in the dump, dotted")
    parser.add_argument("--load-window", nargs=2, type=int, required=True, help="begin and end in dump steps")
    parser.add_argument("--std-prefix", default="sg13g2_")
    parser.add_argument("--wide", type=int, default=8, help="width from which a bank counts as wide")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        library = read_liberty(args.liberty)
        level = Level(args.netlist, args.level, library, args.std_prefix)
        tree = ClockTree(level, args.clock)
        classes = classify(level, tree)
        workloads = workload_tables(args, level)
        summary = []

        write_tsv(f"{args.out}/classes.tsv", ("instance", "cell", "group", "unit", "branch", "gate"),
                  [(name, level.cell(name)) + classes[name] for name in sorted(classes)])

        # Every netlist cell must have its power in each workload. Cells that
        # only the layout holds (fill, tap, antenna) are combinational.
        for workload, data in workloads.items():
            cells = data["cells"]
            missing = [name for name in level.netlist.instances if name not in cells]
            if missing:
                raise Failure(f"{workload}: {len(missing)} netlist cells without power, first {missing[0]}")

        # GROUPS AND UNITS
        group_rows, unit_rows = [], []
        group_totals = {}
        for workload, data in workloads.items():
            groups = {group: [0.0] * 4 for group in GROUPS}
            counts = defaultdict(int)
            units = defaultdict(lambda: {group: 0.0 for group in GROUPS + ("leakage", "total")})
            for name, (cell, values) in data["cells"].items():
                group, unit, _, _ = classes.get(name) or physical_class(cell)
                add(groups[group], values)
                counts[group] += 1
                units[unit][group] += values[0] + values[1]
                units[unit]["leakage"] += values[2]
                units[unit]["total"] += values[3]
            group_totals[workload] = groups
            for group in GROUPS:
                group_rows.append((workload, group, counts[group]) + tuple(mw(value) for value in groups[group])
                                  + (mw(groups[group][0] + groups[group][1]),))
            total = [sum(groups[group][index] for group in GROUPS) for index in range(4)]
            group_rows.append((workload, "total", sum(counts.values())) + tuple(mw(value) for value in total)
                              + (mw(total[0] + total[1]),))
            for unit in sorted(units, key=lambda name: (name == "other", name)):
                unit_rows.append((workload, unit) + tuple(mw(units[unit][key]) for key in GROUPS + ("leakage", "total")))
        write_tsv(f"{args.out}/groups.tsv", ("workload", "group", "cells", "internal_mw", "switching_mw",
                                             "leakage_mw", "total_mw", "dynamic_mw"), group_rows)
        write_tsv(f"{args.out}/units.tsv", ("workload", "unit") + tuple(f"{key.replace(' ', '_')}_mw" for key in
                                                                         GROUPS + ("leakage", "total")), unit_rows)

        summary.append(f"POWER BREAKDOWN {args.level}")
        summary.append("")
        summary.append(f"{'group (dynamic), mW':<26}" + "".join(f"{workload:>10}" for workload in workloads))
        for group in GROUPS:
            summary.append(f"{group:<26}" + "".join(f"{mw(group_totals[w][group][0] + group_totals[w][group][1]):10.3f}"
                                                    for w in workloads))
        summary.append(f"{'leakage, all cells':<26}" + "".join(
            f"{mw(sum(group_totals[w][group][2] for group in GROUPS)):10.4f}" for w in workloads))
        summary.append(f"{'total':<26}" + "".join(
            f"{mw(sum(group_totals[w][group][3] for group in GROUPS)):10.3f}" for w in workloads))
        summary.append("")

        # CHECKS AGAINST THE SOURCES
        report = json.load(open(args.signoff_report))["figures"]
        signoff_total = sum(group_totals["signoff"][group][3] for group in GROUPS)
        verdicts = []

        def compare(label, ours, theirs):
            gap = abs(ours - theirs) / abs(theirs) if theirs else float("inf")
            verdict = "PASS" if gap <= TOLERANCE else "FAIL"
            verdicts.append(verdict)
            summary.append(f"{verdict} {label}: {mw(ours):.4f} mW against {mw(theirs):.4f} mW ({100 * gap:.3f}%)")

        compare("sign-off total", signoff_total, report["power_mw"] * 1e-3)
        for group, figure in (("clock tree", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                              ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
            ours = group_totals["signoff"][group][3]
            summary.append(f"     sign-off {group}: {mw(ours):.4f} mW, sign-off's own group {report[figure]:.4f} mW")

        design_rows = []
        block_classes = {}
        for spec in args.block_classes:
            cell, path = spec.split("=", 1)
            with open(path) as stream:
                block_classes[cell] = {row["instance"]: row["group"] for row in csv.DictReader(stream, delimiter="\t")}
        check_groups = dict(spec.split("=", 1) for spec in args.check_groups)
        check_levels = dict(spec.split("=", 1) for spec in args.check_levels)
        for workload, data in workloads.items():
            if workload == "signoff":
                continue
            levels = json.load(open(check_levels[workload]))
            if args.role == "partition":
                for name, table in data["instances"].items():
                    ours = sum(values[3] for inner, (cell, values) in table.items() if not level.is_macro(inner))
                    compare(f"{workload} {name} standard cells", ours, levels[name]["total"])
            else:
                ours = sum(values[3] for name, (cell, values) in data["cells"].items()
                           if classes.get(name, ("combinational",))[0] != "macro")
                compare(f"{workload} {args.level} own standard cells", ours, levels[args.level]["total"])
                groups = json.load(open(check_groups[workload]))
                flat = flat_groups(data, classes, block_classes)
                cells_total = sum(flat[group] for group in CHECK_GROUPS)
                compare(f"{workload} whole design standard cells", cells_total,
                        sum(groups[name]["total"] for name in CHECK_GROUPS.values()))
                compare(f"{workload} whole design SRAMs", flat["macro"], groups["Macro"]["total"])
                for group, name in CHECK_GROUPS.items():
                    summary.append(f"     {workload} whole design {group}: {mw(flat[group]):.4f} mW, "
                                   f"the check's {name} group {mw(groups[name]['total']):.4f} mW")
                design_rows.extend((workload, group, mw(flat[group])) for group in GROUPS)
        if design_rows:
            write_tsv(f"{args.out}/design_groups.tsv", ("workload", "group", "total_mw"), design_rows)
        summary.append("")

        # CLOCK BRANCHES
        branch_rows = []
        for workload, data in workloads.items():
            power = defaultdict(float)
            counts = defaultdict(int)
            for name in tree.cells:
                key = (tree.gate_of[name], tree.branch[name])
                power[key] += data["cells"][name][1][3]
                counts[key] += 1
            for (gate, branch) in sorted(power, key=lambda key: (key[0], BRANCHES.index(key[1]))):
                branch_rows.append((workload, gate, branch, counts[(gate, branch)], mw(power[(gate, branch)])))
        write_tsv(f"{args.out}/clock_branches.tsv", ("workload", "gate", "branch", "cells", "total_mw"), branch_rows)
        summary.append(f"{'clock branch, mW':<26}" + "".join(f"{workload:>10}" for workload in workloads))
        for branch in BRANCHES:
            row = [sum(r[4] for r in branch_rows if r[0] == w and r[2] == branch) for w in workloads]
            cells = sum(r[3] for r in branch_rows if r[0] == "signoff" and r[2] == branch)
            if cells:
                summary.append(f"{branch + f' ({cells})':<26}" + "".join(f"{value:10.3f}" for value in row))
        summary.append("")

        # BANKS
        banks, muxes = hold_banks(level, tree)
        if "load" not in workloads:
            raise Failure("no load window power")
        scopes = [args.vcd_scope]
        if args.role == "partition":
            scopes = [f"{args.vcd_scope}.{name}" for name in workloads["load"]["instances"]]
        signals = Signals()
        clocks = {}
        for scope in scopes:
            signals[scope] = set()
            clocks[scope] = set()
        for key, flops in banks.items():
            net, _ = bank_enable(level, key)
            ports = {tree.sinks[(flop, pin)][1] for flop in flops for pin in level.pins(flop)
                     if (flop, pin) in tree.sinks}
            if len(ports) != 1:
                raise Failure(f"bank {key[1]} is clocked from {len(ports)} clock ports")
            for scope in scopes:
                signals[scope].add(net)
                clocks[scope].add(next(iter(ports)))
                signals.clock_of[(scope, net)] = next(iter(ports))
        edges, ones, unknown = vcd_samples(args.vcd, set(scopes), signals, clocks, *args.load_window)

        bank_rows = []
        for key, flops in banks.items():
            kind, name, value = key
            net, load_value = bank_enable(level, key)
            port = signals.clock_of[(scopes[0], net)]
            shares = []
            for scope in scopes:
                count = edges[(scope, port)]
                if count == 0:
                    raise Failure(f"no rising edge of {port} under {scope} in the load window")
                loads = ones[(scope, net)] if load_value == 1 else count - ones[(scope, net)] - unknown[(scope, net)]
                shares.append(loads / count)
            units = defaultdict(int)
            for flop in flops:
                units[classes[flop][1]] += 1
            unit = max(units, key=units.get)
            extra = [muxes[flop] for flop in flops if flop in muxes] if kind == "mux" else [name]
            row = [kind, name, load_value, unit, port, len(flops), sum(shares) / len(shares), min(shares), max(shares),
                   sum(unknown[(scope, net)] for scope in scopes)]
            for workload in ("load", "signoff"):
                cells = workloads[workload]["cells"]
                row.append(mw(sum(cells[flop][1][3] for flop in flops)))
                row.append(mw(sum(cells[cell][1][3] for cell in extra)))
            bank_rows.append(row)
        bank_rows.sort(key=lambda row: (-row[5], row[1]))
        write_tsv(f"{args.out}/banks.tsv", ("kind", "enable", "load_value", "unit", "clock", "width", "load_share",
                                            "share_min", "share_max", "unknown_samples", "flops_load_mw",
                                            "enable_cells_load_mw", "flops_signoff_mw", "enable_cells_signoff_mw"),
                  bank_rows)
        edge_counts = sorted({edges[(scope, port)] for scope in scopes for port in clocks[scope]})
        summary.append(f"banks: {len(bank_rows)}, hold multiplexers {len(muxes)}, rising edges in the load window "
                       f"{', '.join(map(str, edge_counts))}")
        for kind in ("mux", "gate"):
            for label, rows in (("all", [r for r in bank_rows if r[0] == kind]),
                                (f"{args.wide} bits or more", [r for r in bank_rows if r[0] == kind and r[5] >= args.wide])):
                if not rows:
                    continue
                width = sum(r[5] for r in rows)
                share = sum(r[5] * r[6] for r in rows) / width
                summary.append(f"{kind} banks {label}: {len(rows)} banks, {width} flops, load share {100 * share:.1f}% "
                               f"(flop-weighted); full load flops {sum(r[10] for r in rows):.3f} mW, "
                               f"{'muxes' if kind == 'mux' else 'gates'} {sum(r[11] for r in rows):.3f} mW; "
                               f"sign-off flops {sum(r[12] for r in rows):.3f} mW, "
                               f"{'muxes' if kind == 'mux' else 'gates'} {sum(r[13] for r in rows):.3f} mW")
        failed = verdicts.count("FAIL")
        summary.append("")
        summary.append(f"POWER BREAKDOWN {'FAIL' if failed else 'PASS'} {args.level}: "
                       f"{len(verdicts) - failed} of {len(verdicts)} totals within {100 * TOLERANCE:.0f}% of their source")
        with open(f"{args.out}/summary.txt", "w") as stream:
            stream.write("\n".join(summary) + "\n")
        print("\n".join(summary))
        return 1 if failed else 0
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"POWER BREAKDOWN FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
