#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Metal and via masks in stack order
METAL_MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

# Candidate boxes are grown so that a text's point box keeps an area
MARGIN = 10


class Failure(Exception):
    pass


# KIT LAYERS
# The layer properties name every layer the kit knows. The stream map says
# which datatypes of the metal and via layers are written as drawing, pin,
# fill and text. The map's obstruction datatype is left out, because an
# obstruction is abstract data and never drawn on a mask.
def kit_layers(tech):
    names = {}
    properties = os.path.join(tech, "sg13g2.lyp")
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            name = entry.findtext("name")
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if name and match:
                names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer properties {properties}: {error}")

    metal = {}
    stream_map = os.path.join(tech, "sg13g2.map")
    try:
        lines = open(stream_map).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the kit's stream map {stream_map}: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not (words[2].isdigit() and words[3].isdigit()):
            continue
        layer_name, purposes, key = words[0], words[1], (int(words[2]), int(words[3]))
        if layer_name == "NAME":
            layer_name = purposes.split("/")[0]
        elif purposes == "LEFOBS":
            continue
        if layer_name in METAL_MASKS:
            metal[key] = layer_name
            names.setdefault(key, f"{layer_name}.{purposes.lower()}")

    missing = [mask for mask in METAL_MASKS if mask not in metal.values()]
    if not names or missing:
        raise Failure(f"the kit's stream map {stream_map} lacks {' '.join(missing) or 'layers'}")
    return names, metal


# READING
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name):
        raise Failure(f"top cell {top_name} is not in {path}")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    return dict(sorted(keys.items(), key=lambda item: item[1]))


def shape_text(shape):
    # Properties are left out, as they hold net names that no mask carries
    if shape.is_box():
        return "b" + str(shape.box)
    if shape.is_path():
        return "p" + str(shape.path)
    if shape.is_text():
        return "t" + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "g" + str(shape.polygon)
    return "o" + str(shape)


def placement(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


# SIGNATURES AND FLAT COUNTS
# Every cell under the top gets a digest of its shapes and of its instances'
# digests and placements, so equal cells are found whatever their names, and
# a layer's flat shape count is summed up the hierarchy from the leaves.
class Side:
    def __init__(self, layout, top_name):
        self.layout = layout
        self.top = layout.cell(top_name)
        self.keys = layer_keys(layout)
        self.index = {key: index for index, key in self.keys.items()}
        self.digest = {}
        self.flat = {}
        called = set(self.top.called_cells()) | {self.top.cell_index()}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index in called:
                self.summarize(layout.cell(cell_index))

    def summarize(self, cell):
        digest = hashlib.sha1()
        flat = Counter()
        for index, key in self.keys.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            flat[key] += shapes.size()
            digest.update(f"{key}\n".encode())
            for text in sorted(shape_text(shape) for shape in shapes.each()):
                digest.update(text.encode() + b"\n")

        children = Counter()
        placements = []
        for instance in cell.each_inst():
            children[instance.cell_index] += instance.size()
            placements.append(f"{self.digest[instance.cell_index]} {placement(instance)}")
        for child, count in children.items():
            for key, shapes in self.flat[child].items():
                flat[key] += count * shapes
        digest.update(b"instances\n")
        for text in sorted(placements):
            digest.update(text.encode() + b"\n")

        self.digest[cell.cell_index()] = digest.hexdigest()
        self.flat[cell.cell_index()] = flat

    def shape_table(self, cell):
        table = {}
        for index, key in self.keys.items():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                table[key] = defaultdict(list)
                for shape in shapes.each():
                    table[key][shape_text(shape)].append(shape.bbox())
        return table

    def instance_boxes(self, instance, boxes):
        child = self.layout.cell(instance.cell_index)
        for index, key in self.keys.items():
            if not child.bbox(index).empty():
                boxes[key].append(instance.bbox(index))


# CANDIDATE AREAS
# Two equal cells contribute nothing. In two unequal cells the shapes and
# instances found on one side only are the candidates, and an instance of an
# unequal cell at the same place on both sides is compared inside. The exact
# XOR is then taken only in the candidate areas, which contain every
# difference.
class Compare:
    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.memo = {}

    def candidates(self, first_cell, second_cell):
        pair = (first_cell, second_cell)
        if pair in self.memo:
            return self.memo[pair]
        boxes = defaultdict(list)
        if self.first.digest[first_cell] != self.second.digest[second_cell]:
            self.shape_candidates(first_cell, second_cell, boxes)
            self.instance_candidates(first_cell, second_cell, boxes)
        self.memo[pair] = boxes
        return boxes

    def shape_candidates(self, first_cell, second_cell, boxes):
        first_table = self.first.shape_table(self.first.layout.cell(first_cell))
        second_table = self.second.shape_table(self.second.layout.cell(second_cell))
        for key in set(first_table) | set(second_table):
            first_shapes = first_table.get(key, {})
            second_shapes = second_table.get(key, {})
            for text in set(first_shapes) | set(second_shapes):
                first_boxes = first_shapes.get(text, [])
                second_boxes = second_shapes.get(text, [])
                if len(first_boxes) != len(second_boxes):
                    boxes[key].append((first_boxes or second_boxes)[0])

    def instance_candidates(self, first_cell, second_cell, boxes):
        first_only, second_only = self.unmatched(first_cell, second_cell)

        partners = defaultdict(list)
        for instance in second_only:
            if instance.size() == 1:
                name = self.second.layout.cell(instance.cell_index).name
                partners[(name, placement(instance))].append(instance)
        paired = set()
        for instance in first_only:
            name = self.first.layout.cell(instance.cell_index).name
            waiting = partners.get((name, placement(instance))) if instance.size() == 1 else None
            if waiting:
                partner = waiting.pop()
                paired.add(id(partner))
                inner = self.candidates(instance.cell_index, partner.cell_index)
                for key, inner_boxes in inner.items():
                    boxes[key].extend(box.transformed(instance.cplx_trans) for box in inner_boxes)
            else:
                self.first.instance_boxes(instance, boxes)
        for instance in second_only:
            if id(instance) not in paired:
                self.second.instance_boxes(instance, boxes)

    def unmatched(self, first_cell, second_cell):
        def table(side, cell_index):
            found = defaultdict(list)
            for instance in side.layout.cell(cell_index).each_inst():
                found[(side.digest[instance.cell_index], placement(instance))].append(instance)
            return found

        first_table = table(self.first, first_cell)
        second_table = table(self.second, second_cell)
        first_only = []
        second_only = []
        for key in set(first_table) | set(second_table):
            first_instances = first_table.get(key, [])
            second_instances = second_table.get(key, [])
            extra = len(first_instances) - len(second_instances)
            if extra > 0:
                first_only.extend(first_instances[:extra])
            elif extra < 0:
                second_only.extend(second_instances[:-extra])
        return first_only, second_only


# EXACT XOR
def clipped(side, key, area):
    index = side.index.get(key)
    if index is None:
        return db.Region(), Counter()
    shapes = db.RecursiveShapeIterator(side.layout, side.top, index, area, False)
    polygons = db.Region(shapes) & area
    texts = Counter(str(text) for text in (db.Texts(shapes) & area).each())
    return polygons, texts


def differing(first, second, key, candidate_boxes):
    if not candidate_boxes:
        return 0
    area = db.Region()
    for box in candidate_boxes:
        area.insert(box.enlarged(MARGIN, MARGIN))
    area.merge()
    first_polygons, first_texts = clipped(first, key, area)
    second_polygons, second_texts = clipped(second, key, area)
    texts = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
    return (first_polygons ^ second_polygons).count() + texts


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech"))
    arguments = parser.parse_args()
    start = time.time()

    # A stale list must never stand in for this run
    if os.path.exists(arguments.csv):
        os.remove(arguments.csv)

    try:
        names, metal = kit_layers(arguments.tech)
        first_layout = read_layout(arguments.first, arguments.top)
        second_layout = read_layout(arguments.second, arguments.top)
        if abs(first_layout.dbu - second_layout.dbu) > 1e-12:
            raise Failure(f"database units differ: {first_layout.dbu} and {second_layout.dbu} um")
    except Failure as failure:
        print(f"MASK LIST FAIL: {failure}")
        return 1
    loaded = time.time()

    first = Side(first_layout, arguments.top)
    second = Side(second_layout, arguments.top)
    first_flat = first.flat[first.top.cell_index()]
    second_flat = second.flat[second.top.cell_index()]
    compare = Compare(first, second)
    boxes = compare.candidates(first.top.cell_index(), second.top.cell_index())
    hashed = time.time()

    rows = []
    for key in sorted(set(first_flat) | set(second_flat)):
        kind = "metal" if key in metal else "base" if key in names else "unknown"
        count = differing(first, second, key, boxes.get(key))
        rows.append((names.get(key, f"{key[0]}/{key[1]}"), key, first_flat[key], second_flat[key], count, kind))
    compared = time.time()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w") as handle:
        handle.write(f"# Generated by eco/release_1_2/mask_list.py from {arguments.first} and {arguments.second}, "
                     f"top cell {arguments.top}\n")
        handle.write("name,layer,datatype,first,second,differing,kind\n")
        for name, key, first_count, second_count, count, kind in rows:
            handle.write(f"{name},{key[0]},{key[1]},{first_count},{second_count},{count},{kind}\n")

    for name, key, first_count, second_count, count, kind in rows:
        if count or kind == "unknown":
            print(f"{kind:7} {name:22} {key[0]:>3}/{key[1]:<2} {first_count:>9} {second_count:>9} {count:>7}")

    masks = Counter()
    for name, key, _, _, count, kind in rows:
        if kind == "metal" and count:
            masks[metal[key]] += count
    changed = [f"{mask} {masks[mask]}" for mask in METAL_MASKS if masks[mask]]
    base = [f"{name} {count}" for name, _, _, _, count, kind in rows if kind == "base" and count]
    unknown = [f"{key[0]}/{key[1]}" for _, key, _, _, _, kind in rows if kind == "unknown"]

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"read {loaded - start:.1f} s, cells compared {hashed - loaded:.1f} s, "
          f"layers XORed {compared - hashed:.1f} s, peak memory {memory:.0f} MB")

    reasons = []
    if base:
        reasons.append(f"layers below Metal1 differ ({', '.join(base)})")
    if unknown:
        reasons.append(f"layers unknown to the kit ({', '.join(unknown)})")
    if reasons:
        line = f"MASK LIST FAIL: {', and '.join(reasons)}"
    else:
        listed = f" ({', '.join(changed)})" if changed else ""
        line = f"MASK LIST PASS: {len(changed)} layers differ{listed}, none below Metal1"
    with open(arguments.csv, "a") as handle:
        handle.write(line + "\n")
    print(line)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
