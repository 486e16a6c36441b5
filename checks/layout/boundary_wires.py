#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys

PREFIXES = ("hd_", "gnt_", "bc_", "cr_", "ev_", "cfg_")
SEQUENTIAL = ("sg13g2_sdfrbpq*", "sg13g2_dfrbp*", "sg13g2_dllr*", "sg13g2_slgcp*",
              "sg13g2_lgcp*", "sg13g2_sdf*", "sg13g2_df*")
IGNORED = ("sg13g2_tie*", "sg13g2_antenna*")
SPARE_PREFIX = "spare_"
GROUP_PATTERN = re.compile(r"^([a-z]+_)(?:([a-z])(?=_|\[|$))?")


class CheckError(Exception):
    pass


# LEF

def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            for token in line.split("#", 1)[0].split():
                yield token


def read_lef(path, macros):
    tokens = lef_tokens(path)
    for token in tokens:
        if token == "PROPERTYDEFINITIONS":
            for inner in tokens:
                if inner == "PROPERTYDEFINITIONS":
                    break
        elif token == "MACRO":
            name = next(tokens)
            macros[name] = read_macro(tokens, name)


def read_macro(tokens, name):
    macro = {"class": "", "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
    for token in tokens:
        if token == "CLASS":
            macro["class"] = next(tokens)
        elif token == "SIZE":
            width = float(next(tokens))
            next(tokens)
            macro["size"] = (width, float(next(tokens)))
        elif token == "ORIGIN":
            macro["origin"] = (float(next(tokens)), float(next(tokens)))
        elif token == "PIN":
            pin_name = next(tokens)
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif token == "OBS":
            for inner in tokens:
                if inner == "END":
                    break
        elif token == "END" and next(tokens) == name:
            return macro
    raise CheckError(f"LEF macro {name} has no END")


def read_pin(tokens, name):
    pin = {"direction": None, "box": None}
    for token in tokens:
        if token == "DIRECTION":
            pin["direction"] = next(tokens)
        elif token == "PORT":
            read_port(tokens, pin)
        elif token == "END" and next(tokens) == name:
            return pin
    raise CheckError(f"LEF pin {name} has no END")


def read_port(tokens, pin):
    for token in tokens:
        if token == "END":
            return
        if token not in ("RECT", "POLYGON"):
            continue
        values = []
        for inner in tokens:
            if inner == ";":
                break
            if inner == "MASK":
                next(tokens)
                continue
            values.append(float(inner))
        xs = values[0::2]
        ys = values[1::2]
        box = pin["box"]
        if box is not None:
            xs = xs + [box[0], box[2]]
            ys = ys + [box[1], box[3]]
        pin["box"] = (min(xs), min(ys), max(xs), max(ys))


def place(point, size, location, orient):
    x, y = point
    width, height = size
    mapped = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }.get(orient)
    if mapped is None:
        raise CheckError(f"unknown orientation {orient}")
    return (location[0] + mapped[0], location[1] + mapped[1])


# DEF

def def_statements(handle):
    words = []
    for line in handle:
        for token in line.split():
            words.append(token)
            if token == ";":
                yield words
                words = []
        if words and words[0] == "END" and len(words) == 2:
            yield words
            words = []


def unescape(name):
    return name.replace("\\", "")


def wire_length(words):
    total = 0
    start = 0
    while start < len(words) and words[start] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        start += 1
    previous = None
    index = start + 1
    while index < len(words):
        word = words[index]
        if word in ("NEW", "+", ";"):
            previous = None
        elif word in ("RECT", "VIRTUAL"):
            # Patches are no wire, and a virtual point has no wire to it.
            index = words.index(")", index)
            if word == "VIRTUAL":
                previous = None
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close
        index += 1
    return total


def read_def(path):
    design = {"scale": 1000.0, "components": {}, "ports": {}, "nets": {}, "wire": {}}
    section = None
    with open(path) as handle:
        for words in def_statements(handle):
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design["scale"] = float(words[3])
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                read_component(words, design)
            elif section == "PINS":
                read_port_statement(words, design)
            elif section == "NETS":
                read_net(words, design)
    return design


def read_component(words, design):
    name = unescape(words[1])
    master = words[2]
    location = None
    orient = "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    design["components"][name] = (master, location, orient)


def read_port_statement(words, design):
    name = unescape(words[1])
    direction = None
    rect = None
    location = None
    orient = "N"
    for index, word in enumerate(words):
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "LAYER" and rect is None:
            rect = [int(words[index + 3]), int(words[index + 4]),
                    int(words[index + 7]), int(words[index + 8])]
        elif word in ("PLACED", "FIXED", "COVER") and location is None:
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
    centre = None
    if location is not None:
        offset = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) if rect else (0, 0)
        turned = place(offset, (0, 0), (0, 0), orient)
        centre = (location[0] + turned[0], location[1] + turned[1])
    design["ports"][name] = (direction, centre)


def read_net(words, design):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = close + 1
    design["nets"][name] = pins
    design["wire"][name] = wire_length(words[index:])


# TRACING

class Top:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.scale = design["scale"]
        self.pin_nets = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.pin_nets.setdefault(instance, {})[pin] = net
        missing = sorted({master for master, _, _ in design["components"].values()
                          if master not in macros})
        if missing:
            raise CheckError("no LEF master for " + ", ".join(missing))

    def master(self, instance):
        return self.macros[self.design["components"][instance][0]]

    def kind(self, instance):
        master_name = self.design["components"][instance][0]
        if instance.startswith(SPARE_PREFIX) or matches(master_name, IGNORED):
            return "ignored"
        if self.master(instance)["class"] == "BLOCK":
            return "partition"
        if matches(master_name, SEQUENTIAL):
            return "register"
        return "logic"

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.design["ports"]:
                raise CheckError(f"net pin PIN {pin} is not in the DEF PINS section")
            return self.design["ports"][pin][0]
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise CheckError(f"{instance} ({self.design['components'][instance][0]}) has no LEF pin {pin}")
        return pins[pin]["direction"]

    def position(self, instance, pin):
        if instance == "PIN":
            centre = self.design["ports"][pin][1]
            if centre is None:
                raise CheckError(f"top port {pin} is not placed")
            return (centre[0] / self.scale, centre[1] / self.scale)
        master_name, location, orient = self.design["components"][instance]
        if location is None:
            raise CheckError(f"{instance} is not placed")
        macro = self.macros[master_name]
        origin = (location[0] / self.scale, location[1] / self.scale)
        if macro["class"] == "BLOCK":
            box = macro["pins"][pin]["box"]
            if box is None:
                raise CheckError(f"LEF pin {master_name} {pin} has no shape")
            point = ((box[0] + box[2]) / 2 + macro["origin"][0],
                     (box[1] + box[3]) / 2 + macro["origin"][1])
        else:
            point = (macro["size"][0] / 2, macro["size"][1] / 2)
        return place(point, macro["size"], origin, orient)

    def trace(self, instance, pin, forward):
        start = self.pin_nets.get(instance, {}).get(pin)
        if start is None:
            raise CheckError(f"{instance} pin {pin} has no net")
        want = "INPUT" if forward else "OUTPUT"
        port_want = "OUTPUT" if forward else "INPUT"
        queue = [start]
        walked = {start}
        cells = set()
        ends = []
        while queue:
            net = queue.pop()
            for other, other_pin in self.design["nets"][net]:
                if (other, other_pin) == (instance, pin):
                    continue
                direction = self.direction(other, other_pin)
                if other == "PIN":
                    if direction in (port_want, "INOUT"):
                        ends.append((other, other_pin))
                    continue
                kind = self.kind(other)
                if kind == "ignored" or direction != want:
                    continue
                if kind in ("partition", "register"):
                    ends.append((other, other_pin))
                    continue
                cells.add(other)
                onward = "OUTPUT" if forward else "INPUT"
                for cell_pin, cell_net in self.pin_nets[other].items():
                    if cell_net not in walked and self.direction(other, cell_pin) == onward:
                        walked.add(cell_net)
                        queue.append(cell_net)
        if not ends:
            raise CheckError(f"{instance} pin {pin} reaches no register, partition pin or port")
        return walked, cells, ends


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def end_label(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def measure(top):
    rows = []
    errors = []
    partitions = sorted(name for name in top.design["components"]
                        if top.kind(name) == "partition")
    if not partitions:
        raise CheckError("no partition instance found in the DEF")
    for instance in partitions:
        macro = top.master(instance)
        for pin in sorted(macro["pins"]):
            if not pin.startswith(PREFIXES):
                continue
            direction = macro["pins"][pin]["direction"]
            if direction not in ("INPUT", "OUTPUT"):
                errors.append(f"{instance} pin {pin} has direction {direction}")
                continue
            try:
                walked, cells, ends = top.trace(instance, pin, direction == "OUTPUT")
                origin = top.position(instance, pin)
                farthest = None
                for end in ends:
                    point = top.position(*end)
                    distance = abs(point[0] - origin[0]) + abs(point[1] - origin[1])
                    if farthest is None or distance > farthest[0]:
                        farthest = (distance, end, point)
            except CheckError as error:
                errors.append(str(error))
                continue
            wire = sum(top.design["wire"][net] for net in walked) / top.scale
            match = GROUP_PATTERN.match(pin)
            prefix = match.group(1)
            group = prefix + match.group(2) if match.group(2) else prefix
            rows.append({
                "prefix": prefix,
                "group": group,
                "instance": instance,
                "pin": pin,
                "direction": direction.lower(),
                "pin_x": round(origin[0], 3),
                "pin_y": round(origin[1], 3),
                "end_point": end_label(*farthest[1]),
                "end_x": round(farthest[2][0], 3),
                "end_y": round(farthest[2][1], 3),
                "distance_um": round(farthest[0], 3),
                "wire_um": round(wire, 3),
                "nets": len(walked),
                "cells": len(cells),
                "end_points": len(ends),
            })
    return rows, errors


# REPORT

def report_line(label, rows):
    far = max(rows, key=lambda row: row["distance_um"])
    long = max(rows, key=lambda row: row["wire_um"])
    return (f"{label:<8} {len(rows):4d} pins  distance {far['distance_um']:8.1f} um "
            f"{far['instance']}/{far['pin']} -> {far['end_point']}  "
            f"wire {long['wire_um']:8.1f} um {long['instance']}/{long['pin']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True,
                        help="tech, standard-cell or partition LEF (repeatable)")
    parser.add_argument("--csv", help="one row per partition pin")
    args = parser.parse_args()

    try:
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        top = Top(read_def(args.def_file), macros)
        rows, errors = measure(top)
    except (CheckError, OSError) as error:
        print(f"BOUNDARY WIRES ERROR: {error}")
        return 1

    for error in errors:
        print(f"BOUNDARY WIRES ERROR: {error}")
    missing = [prefix for prefix in PREFIXES if not any(row["prefix"] == prefix for row in rows)]
    if missing:
        print("BOUNDARY WIRES ERROR: no partition pin measured for " + ", ".join(missing))
    if errors or missing:
        return 1

    for prefix in PREFIXES:
        selected = [row for row in rows if row["prefix"] == prefix]
        print(report_line(prefix, selected))
        groups = sorted({row["group"] for row in selected} - {prefix})
        for group in groups:
            print("  " + report_line(group, [row for row in selected if row["group"] == group]))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    longest = {prefix: max(row["distance_um"] for row in rows if row["prefix"] == prefix)
               for prefix in PREFIXES}
    print("BOUNDARY WIRES: "
          + ", ".join(f"{prefix} {longest[prefix]:.0f} um" for prefix in PREFIXES)
          + " (longest pin-to-register distance)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
