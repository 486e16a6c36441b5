#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000  # dbu
SNAP = 1.0  # dbu


class CheckError(Exception):
    pass


def tokens_of(path, start, end):
    """Tokens of the section from the line starting with start to the line starting with end."""
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(start + " ") or stripped == start:
                    inside = True
                continue
            if stripped.startswith(end):
                return words
            if stripped.startswith("#"):
                continue
            words.extend(stripped.replace(";", " ; ").split())
    if inside:
        raise CheckError(f"{path}: no '{end}' after '{start}'")
    return None


def statements(words):
    current = []
    for word in words:
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


# TECHNOLOGY LEF

def read_tech_lef(path):
    layers = {}  # name -> {"type", "limit", "pitch", "order"}
    vias = {}
    order = 0
    with open(path) as handle:
        text = handle.read()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
            name = words[1]
            layer = {"type": None, "limit": None, "pitch": None, "order": order}
            order += 1
            index += 1
            while index < len(lines):
                body = lines[index].split("#")[0].split()
                if body[:2] == ["END", name]:
                    break
                if body[:1] == ["TYPE"] and len(body) >= 2:
                    layer["type"] = body[1].rstrip(";")
                if body[:1] == ["PITCH"] and len(body) >= 2:
                    layer["pitch"] = float(body[1].rstrip(";"))
                if body[:1] == ["DCCURRENTDENSITY"]:
                    if len(body) < 3 or body[1] != "AVERAGE" or not re.fullmatch(r"[0-9.eE+-]+", body[2].rstrip(";")):
                        raise CheckError(f"{path}:{index + 1}: unparsed current limit: {lines[index].strip()}")
                    layer["limit"] = float(body[2].rstrip(";"))
                index += 1
            else:
                raise CheckError(f"{path}: layer {name} has no END")
            layers[name] = layer
        elif len(words) >= 2 and words[0] == "VIA" and not lines[index].startswith(" "):
            name = words[1]
            shapes = []
            layer_name = None
            index += 1
            while index < len(lines):
                body = lines[index].split("#")[0].replace(";", " ").split()
                if body[:2] == ["END", name]:
                    break
                if body[:1] == ["LAYER"]:
                    layer_name = body[1]
                if body[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (float(value) for value in body[1:5])
                    shapes.append((layer_name, (x0, y0, x1, y1)))
                index += 1
            vias[name] = ("um", shapes)
        index += 1
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = [name for name, layer in layers.items()
                   if layer["type"] == "CUT" and layers[lower]["order"] < layer["order"] < layers[upper]["order"]]
        if len(between) != 1:
            raise CheckError(f"{path}: no single cut layer between {lower} and {upper}")
        cuts[(lower, upper)] = between[0]
        cuts[(upper, lower)] = between[0]
    return layers, vias, cuts


# CELL AND MACRO LEF

def read_macro_lef(path, macros):
    with open(path) as handle:
        lines = handle.readlines()
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            pin = None
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER" and pin is not None:
            layer = words[1]
        elif key == "RECT" and pin is not None:
            values = [value for value in words[1:] if value != "MASK"]
            if words[1] == "MASK":
                values = words[3:]
            x0, y0, x1, y1 = (float(value) for value in values[:4])
            pin["rects"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "POLYGON" and pin is not None and pin["use"] in ("POWER", "GROUND"):
            raise CheckError(f"{path}:{number}: supply pin polygon is not handled")


def orient_point(x, y, width, height, orient):
    # Placed coordinates relative to the placement point for each DEF orientation.
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (height - y, width - x), "FE": (y, x),
    }
    if orient not in table:
        raise CheckError(f"orientation {orient} is not handled")
    return table[orient]


# DEF

def parse_point(words, index, last):
    if words[index] != "(":
        raise CheckError(f"expected '(' at {' '.join(words[index:index + 6])}")
    values = []
    index += 1
    while words[index] != ")":
        values.append(words[index])
        index += 1
    if len(values) not in (2, 3):
        raise CheckError(f"unparsed point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), index + 1


class Layout:
    def __init__(self):
        self.rects = defaultdict(lambda: defaultdict(list))  # net -> layer -> [(rect, kind)]
        self.vias = defaultdict(lambda: defaultdict(list))  # net -> cut layer -> [via]
        self.buckets = {}
        self.via_buckets = {}
        self.dbu = 1000
        self.via_reach = 0

    def add_rect(self, net, layer, rect, kind):
        self.rects[net][layer].append((rect, kind))

    def index(self):
        for net, layers in self.rects.items():
            for layer, items in layers.items():
                grid = defaultdict(list)
                for item in items:
                    (x0, y0, x1, y1), _ = item
                    for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
                        for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                            grid[(bx, by)].append(item)
                self.buckets[(net, layer)] = grid
        for net, layers in self.vias.items():
            for layer, items in layers.items():
                grid = defaultdict(list)
                for via in items:
                    x, y = via["at"]
                    grid[(int(x // BUCKET), int(y // BUCKET))].append(via)
                self.via_buckets[(net, layer)] = grid

    def containing(self, net, layer, point):
        grid = self.buckets.get((net, layer), {})
        x, y = point
        found = []
        for item in grid.get((int(x // BUCKET), int(y // BUCKET)), []):
            (x0, y0, x1, y1), _ = item
            if x0 - SNAP <= x <= x1 + SNAP and y0 - SNAP <= y <= y1 + SNAP:
                found.append(item)
        return found

    def nearest_via(self, net, layer, point, reach):
        grid = self.via_buckets.get((net, layer), {})
        x, y = point
        span = int((reach + self.via_reach) // BUCKET) + 1
        best = None
        for bx in range(int(x // BUCKET) - span, int(x // BUCKET) + span + 1):
            for by in range(int(y // BUCKET) - span, int(y // BUCKET) + span + 1):
                for via in grid.get((bx, by), []):
                    x0, y0, x1, y1 = via["cutbox"]
                    distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, via)
        return best


def via_geometry(name, words):
    """Layer rects and cut count of a DEF VIAS entry, relative to its placement point."""
    fields = {}
    rects = []
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                if words[index + 1] == "+":
                    index += 3
                else:
                    index += 1
                (x0, y0), index = parse_point(words, index, (0, 0))
                (x1, y1), index = parse_point(words, index, (0, 0))
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            raise CheckError(f"via {name}: unparsed '{words[index]}'")
    if "PATTERN" in fields or "POLYGON" in fields:
        raise CheckError(f"via {name}: cut patterns and polygons are not handled")
    if "VIARULE" in fields:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = {
            bottom: (offsets[0] - half_x - bottom_x, offsets[1] - half_y - bottom_y,
                     offsets[0] + half_x + bottom_x, offsets[1] + half_y + bottom_y),
            top: (offsets[2] - half_x - top_x, offsets[3] - half_y - top_y,
                  offsets[2] + half_x + top_x, offsets[3] + half_y + top_y),
        }
        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                "shapes": shapes, "origin": (origin_x, origin_y), "cutbox": (-half_x, -half_y, half_x, half_y)}
    return {"rects": rects}


def explicit_via(name, rects, layers, scale):
    by_type = defaultdict(list)
    for layer, rect in rects:
        if layer not in layers:
            raise CheckError(f"via {name}: layer {layer} is not in the technology LEF")
        by_type[layers[layer]["type"]].append((layer, tuple(value * scale for value in rect)))
    cut_layers = {layer for layer, _ in by_type["CUT"]}
    routing = sorted({layer for layer, _ in by_type["ROUTING"]}, key=lambda layer: layers[layer]["order"])
    if len(cut_layers) != 1 or len(routing) != 2:
        raise CheckError(f"via {name}: expected one cut layer between two routing layers")
    shapes = {}
    cut_rects = [rect for _, rect in by_type["CUT"]]
    cutbox = (min(rect[0] for rect in cut_rects), min(rect[1] for rect in cut_rects),
              max(rect[2] for rect in cut_rects), max(rect[3] for rect in cut_rects))
    for layer, rect in by_type["ROUTING"]:
        old = shapes.get(layer, rect)
        shapes[layer] = (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
    return {"bottom": routing[0], "cut": cut_layers.pop(), "top": routing[1], "cuts": len(by_type["CUT"]),
            "shapes": shapes, "origin": (0, 0), "cutbox": cutbox}


def read_def(path, layers, tech_vias, macros):
    layout = Layout()
    dbu = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                dbu = int(match.group(1))
                break
    if dbu is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.dbu = dbu

    # VIAS
    vias = {}
    for statement in statements(tokens_of(path, "VIAS", "END VIAS") or []):
        if statement[0] != "-":
            raise CheckError(f"{path}: unparsed VIAS entry {' '.join(statement[:4])}")
        geometry = via_geometry(statement[1], statement[2:])
        if "rects" in geometry:
            geometry = explicit_via(statement[1], geometry["rects"], layers, 1)
        vias[statement[1]] = geometry
    for name, (_, rects) in tech_vias.items():
        if name not in vias and any(layers.get(layer, {}).get("type") == "CUT" for layer, _ in rects):
            vias[name] = explicit_via(name, rects, layers, dbu)

    # SPECIALNETS
    words = tokens_of(path, "SPECIALNETS", "END SPECIALNETS")
    if words is None:
        raise CheckError(f"{path}: no SPECIALNETS section")
    net_pins = {}
    for statement in statements(words):
        if statement[0] != "-":
            raise CheckError(f"{path}: unparsed special net {' '.join(statement[:4])}")
        net = statement[1]
        pins = set()
        index = 2
        while index < len(statement) and statement[index] == "(":
            if statement[index + 1] == "*":
                pins.add(statement[index + 2])
            index += 4
        net_pins[net] = pins
        while index < len(statement):
            word = statement[index]
            if word == "+" and statement[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if statement[index - 1] == "SHIELD":
                    index += 1
                index = read_path(statement, index, net, layout, vias, layers, path)
            elif word == "NEW":
                index = read_path(statement, index + 1, net, layout, vias, layers, path)
            elif word == "+" and statement[index + 1] == "RECT":
                layer = statement[index + 2]
                (x0, y0), after = parse_point(statement, index + 3, (0, 0))
                (x1, y1), after = parse_point(statement, after, (0, 0))
                layout.add_rect(net, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect")
                index = after
            elif word == "+" and statement[index + 1] == "POLYGON":
                raise CheckError(f"{path}: special net {net} has a polygon, which is not handled")
            elif word == "+" and statement[index + 1] == "VIA":
                raise CheckError(f"{path}: special net {net} has a + VIA statement, which is not handled")
            else:
                index += 1

    # PINS
    words = tokens_of(path, "PINS", "END PINS") or []
    for statement in statements(words):
        if "NET" not in statement:
            continue
        net = statement[statement.index("NET") + 1]
        if net not in net_pins:
            continue
        place = None
        shapes = []
        index = 0
        while index < len(statement):
            if statement[index] == "LAYER":
                layer = statement[index + 1]
                after = index + 2
                while statement[after] != "(":
                    after += 1
                (x0, y0), after = parse_point(statement, after, (0, 0))
                (x1, y1), after = parse_point(statement, after, (0, 0))
                shapes.append((layer, (x0, y0, x1, y1)))
                index = after
            elif statement[index] in ("PLACED", "FIXED", "COVER"):
                (x, y), after = parse_point(statement, index + 1, (0, 0))
                place = (x, y, statement[after])
                index = after + 1
            elif statement[index] in ("PORT", "POLYGON", "VIA") and statement[index - 1] == "+":
                if statement[index] != "PORT":
                    raise CheckError(f"{path}: supply pin of {net} has a {statement[index]}, which is not handled")
                index += 1
            else:
                index += 1
        if place is None and shapes:
            raise CheckError(f"{path}: supply pin of {net} is not placed")
        for layer, (x0, y0, x1, y1) in shapes:
            if place[2] != "N":
                raise CheckError(f"{path}: supply pin of {net} in orientation {place[2]} is not handled")
            layout.add_rect(net, layer, (place[0] + min(x0, x1), place[1] + min(y0, y1),
                                         place[0] + max(x0, x1), place[1] + max(y0, y1)), "pin")

    # COMPONENTS
    words = tokens_of(path, "COMPONENTS", "END COMPONENTS") or []
    pin_nets = {}
    for net, pins in net_pins.items():
        for pin in pins:
            pin_nets[pin] = net
    missing = set()
    for statement in statements(words):
        if statement[0] != "-":
            continue
        master = statement[2]
        place = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                (x, y), after = parse_point(statement, index + 1, (0, 0))
                place = (x, y, statement[after])
        if place is None:
            continue
        macro = macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        width, height = (value * dbu for value in macro["size"])
        origin_x, origin_y = macro["origin"]
        for pin_name, pin in macro["pins"].items():
            net = pin_nets.get(pin_name)
            if net is None:
                continue
            for layer, (x0, y0, x1, y1) in pin["rects"]:
                corners = [orient_point((px + origin_x) * dbu, (py + origin_y) * dbu, width, height, place[2])
                           for px, py in ((x0, y0), (x1, y1))]
                xs = [place[0] + corner[0] for corner in corners]
                ys = [place[1] + corner[1] for corner in corners]
                layout.add_rect(net, layer, (min(xs), min(ys), max(xs), max(ys)), "cell pin " + master)
    if missing:
        raise CheckError(f"{path}: no LEF for {len(missing)} placed masters, e.g. {sorted(missing)[0]}")
    layout.index()
    return layout, dbu


def read_path(statement, index, net, layout, vias, layers, path):
    layer = statement[index]
    if layer not in layers:
        raise CheckError(f"{path}: special wire of {net} on unknown layer {layer}")
    width = int(statement[index + 1])
    index += 2
    last = None
    points = []
    while index < len(statement):
        word = statement[index]
        if word == "+":
            key = statement[index + 1]
            if key in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            break
        if word == "NEW":
            break
        if word == "(":
            point, index = parse_point(statement, index, last or (0, 0))
            if last is not None and width > 0:
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                if x0 != x1 and y0 != y1:
                    raise CheckError(f"{path}: diagonal special wire of {net}")
                half = width / 2
                if y0 == y1:
                    layout.add_rect(net, layer, (x0, y0 - half, x1, y1 + half), "wire")
                else:
                    layout.add_rect(net, layer, (x0 - half, y0, x1 + half, y1), "wire")
            last = point
            points.append(point)
            continue
        if word == "DO":
            raise CheckError(f"{path}: via arrays with DO in {net} are not handled")
        if word not in vias:
            raise CheckError(f"{path}: special net {net} uses via {word}, which is not defined")
        if last is None:
            raise CheckError(f"{path}: via {word} of {net} has no point")
        via = vias[word]
        x, y = last[0] + via["origin"][0], last[1] + via["origin"][1]
        for shape_layer, (x0, y0, x1, y1) in via["shapes"].items():
            layout.add_rect(net, shape_layer, (x + x0, y + y0, x + x1, y + y1), "via " + word)
        boxes = list(via["shapes"].values()) + [via["cutbox"]]
        span = max(max(box[2] for box in boxes) - min(box[0] for box in boxes),
                   max(box[3] for box in boxes) - min(box[1] for box in boxes))
        # The solver gives a via as large as its node pitch one resistor per cut, and a
        # smaller via one resistor for all of its cuts.
        pitch = min(min(10.0, 10 * (layers[via[side]]["pitch"] or 1.0)) for side in ("bottom", "top")) * layout.dbu
        cutbox = tuple(value + offset for value, offset in zip(via["cutbox"], (x, y, x, y)))
        layout.vias[net][via["cut"]].append({"name": word, "at": (x, y), "cuts": via["cuts"], "cutbox": cutbox,
                                             "split": span >= pitch, "current": 0.0, "largest": 0.0,
                                             "segments": 0})
        layout.via_reach = max(layout.via_reach, span)
        index += 1
    return index


# CURRENTS

def read_power(log_path):
    if not os.path.exists(log_path):
        raise CheckError(f"{log_path}: missing, so the power behind the currents is unknown")
    net = power = None
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Net\s+:\s+(\S+)", line)
            if match and net is None:
                net = match.group(1)
            match = re.match(r"Total power\s+:\s+([0-9.eE+-]+)\s+W", line)
            if match:
                power = float(match.group(1)) * 1e3
    if net is None or power is None:
        raise CheckError(f"{log_path}: no 'Net' or 'Total power' line")
    return net, power


def read_currents(path, dbu):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)}")
            try:
                p0 = (float(row[1]) * dbu, float(row[2]) * dbu)
                p1 = (float(row[4]) * dbu, float(row[5]) * dbu)
                amps = float(row[6])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {','.join(row)}")
            if not math.isfinite(amps):
                raise CheckError(f"{path}:{number}: current is not a number")
            rows.append((number, row[0], p0, row[3], p1, abs(amps)))
    if not rows:
        raise CheckError(f"{path}: no segments")
    return rows


def wire_width(layout, net, layer, p0, p1):
    horizontal = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])

    def across(rect):
        return rect[3] - rect[1] if horizontal else rect[2] - rect[0]

    first = layout.containing(net, layer, p0)
    second = layout.containing(net, layer, p1)
    both = [item for item in first if item in second]
    if both:
        return max(both, key=lambda item: across(item[0]))
    best = None
    for rect_a, kind_a in first:
        for rect_b, kind_b in second:
            if rect_a[0] <= rect_b[2] and rect_b[0] <= rect_a[2] and rect_a[1] <= rect_b[3] and rect_b[1] <= rect_a[3]:
                narrow = min(((rect_a, kind_a), (rect_b, kind_b)), key=lambda item: across(item[0]))
                if best is None or across(narrow[0]) > across(best[0]):
                    best = narrow
    return best


def main():
    parser = argparse.ArgumentParser(description="Current density of the power grid against the LEF's DC limits")
    parser.add_argument("--currents", action="append", required=True, help="per-segment currents (A), one per net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs of the placed masters")
    parser.add_argument("--full-load-mw", type=float, help="full-load power the currents are raised to")
    parser.add_argument("--name", default="design")
    parser.add_argument("--worst", type=int, default=10, help="items per layer in the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        layers, tech_vias, cut_between = read_tech_lef(args.tech_lef)
        macros = {}
        for lef in args.lef:
            read_macro_lef(lef, macros)
        layout, dbu = read_def(args.def_file, layers, tech_vias, macros)

        items = defaultdict(list)  # layer -> [(ratio, row)]
        notes = []
        for path in args.currents:
            net, signoff_mw = read_power(re.sub(r"\.current\.csv$", ".log", path))
            scale = 1.0
            if args.full_load_mw is not None and args.full_load_mw > signoff_mw:
                scale = args.full_load_mw / signoff_mw
            notes.append(f"{net} {signoff_mw:.2f} mW x{scale:.3f}")
            if net not in layout.rects:
                raise CheckError(f"{args.def_file}: no special net {net} for {path}")
            unmatched = []
            for number, layer0, p0, layer1, p1, amps in read_currents(path, dbu):
                milliamps = amps * 1e3 * scale
                for layer in (layer0, layer1):
                    if layer not in layers:
                        raise CheckError(f"{path}:{number}: layer {layer} is not in the technology LEF")
                if layer0 != layer1:
                    cut = cut_between.get((layer0, layer1))
                    if cut is None:
                        raise CheckError(f"{path}:{number}: {layer0} and {layer1} are not adjacent")
                    # The solver merges nearby nodes, so one end of a via segment may sit up to
                    # ten tracks (at most 10 um) away from the cuts it stands for.
                    reach = min(10.0, 10 * max(layers[layer0]["pitch"] or 1, layers[layer1]["pitch"] or 1)) * dbu
                    found = None
                    for point in (p1, p0):
                        near = layout.nearest_via(net, cut, point, reach)
                        if near and (found is None or near[0] < found[0]):
                            found = near
                    if found is None:
                        unmatched.append(f"{path}:{number}: no {cut} via of {net} near "
                                         f"({p1[0] / dbu:.3f}, {p1[1] / dbu:.3f})")
                        continue
                    found[1]["current"] += milliamps
                    found[1]["largest"] = max(found[1]["largest"], milliamps)
                    found[1]["segments"] += 1
                    continue
                shape = wire_width(layout, net, layer0, p0, p1)
                if shape is None:
                    unmatched.append(f"{path}:{number}: no {layer0} shape of {net} under "
                                     f"({p0[0] / dbu:.3f}, {p0[1] / dbu:.3f}) to ({p1[0] / dbu:.3f}, {p1[1] / dbu:.3f})")
                    continue
                rect, kind = shape
                horizontal = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])
                width = (rect[3] - rect[1] if horizontal else rect[2] - rect[0]) / dbu
                limit = layers[layer0]["limit"]
                if limit is None:
                    raise CheckError(f"{args.tech_lef}: no DCCURRENTDENSITY for {layer0}")
                density = milliamps / width
                items[layer0].append((density / limit, [net, layer0, kind, f"{(p0[0] + p1[0]) / 2 / dbu:.3f}",
                                                        f"{(p0[1] + p1[1]) / 2 / dbu:.3f}", f"{milliamps:.5f}",
                                                        f"{width:.3f} um", f"{density:.5f}", f"{limit:g}"]))
            if unmatched:
                for line in unmatched[:10]:
                    print(line)
                raise CheckError(f"{len(unmatched)} segments of {path} match no shape")
            idle = 0
            for cut, vias in layout.vias[net].items():
                limit = layers[cut]["limit"]
                if limit is None:
                    raise CheckError(f"{args.tech_lef}: no DCCURRENTDENSITY for {cut}")
                for via in vias:
                    if via["segments"] == 0:
                        idle += 1
                        continue
                    per_cut = via["current"] / via["cuts"]
                    if via["split"]:
                        per_cut = max(per_cut, via["largest"])
                    items[cut].append((per_cut / limit, [net, cut, "via " + via["name"],
                                                         f"{via['at'][0] / dbu:.3f}", f"{via['at'][1] / dbu:.3f}",
                                                         f"{via['current']:.5f}", f"{via['cuts']} cuts",
                                                         f"{per_cut:.5f}", f"{limit:g}"]))
            if idle:
                notes.append(f"{net} {idle} vias merged into a neighbour's segment")
    except (CheckError, OSError, StopIteration, ValueError, IndexError, KeyError) as error:
        print(f"CURRENT DENSITY FAIL: {args.name}: {type(error).__name__ if not isinstance(error, CheckError) else 'input'}: {error}")
        return 1

    # TABLE
    os.makedirs(args.out, exist_ok=True)
    ordered = sorted(items, key=lambda layer: layers[layer]["order"])
    table = os.path.join(args.out, f"{args.name}.tsv")
    with open(table, "w") as handle:
        handle.write("level\tnet\tlayer\tshape\tx_um\ty_um\tcurrent_ma\tsize\tcurrent_per_unit\tlimit\tratio\n")
        for layer in ordered:
            for ratio, row in sorted(items[layer], key=lambda item: -item[0])[:args.worst]:
                handle.write("\t".join([args.name] + row + [f"{ratio:.4f}"]) + "\n")
    summary = os.path.join(args.out, f"{args.name}_layers.tsv")
    worst = {}
    with open(summary, "w") as handle:
        handle.write("level\tlayer\titems\tworst_ratio\tworst_grid_ratio\tworst_one_cut_ratio\n")
        for layer in ordered:
            ratios = [item[0] for item in items[layer]]
            grid = [item[0] for item in items[layer] if not item[1][2].startswith("cell pin")]
            single = [item[0] for item in items[layer] if item[1][6] == "1 cuts"]
            worst[layer] = max(ratios)
            columns = [args.name, layer, str(len(ratios))]
            columns += [f"{max(values):.4f}" if values else "-" for values in (ratios, grid, single)]
            handle.write("\t".join(columns) + "\n")

    figures = ", ".join(f"{layer} {ratio:.3f}" for layer, ratio in worst.items())
    over = [layer for layer, ratio in worst.items() if ratio > 1.0]
    state = "FAIL" if over else "PASS"
    detail = f" over the limit on {' '.join(over)};" if over else ""
    print(f"CURRENT DENSITY {state}: {args.name} ({'; '.join(notes)}){detail} worst ratio {figures}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
