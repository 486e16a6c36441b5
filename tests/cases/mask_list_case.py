#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def kit_layer(tech, mask):
    for line in open(os.path.join(tech, "sg13g2.map")):
        words = line.split()
        if len(words) == 4 and words[0] == mask and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    raise SystemExit(f"mask_list_case.py: {mask} has no drawing layer in the kit's stream map")


def kit_knows(tech, layer, datatype):
    source = f"<source>{layer}/{datatype}</source>"
    if source in open(os.path.join(tech, "sg13g2.lyp")).read():
        return True
    for line in open(os.path.join(tech, "sg13g2.map")):
        words = line.split()
        if len(words) == 4 and words[2:] == [str(layer), str(datatype)]:
            return True
    return False


# Searched outward from the die's centre, so the added shape touches nothing
# and the XOR gives exactly one polygon
def empty_spot(layout, top, index, size):
    die = top.bbox()
    centre = die.center()
    step = 4 * size
    for ring in range(0, min(die.width(), die.height()) // (2 * step)):
        for x_step in range(-ring, ring + 1):
            for y_step in (-ring, ring) if abs(x_step) != ring else range(-ring, ring + 1):
                spot = db.Box(centre.x + x_step * step, centre.y + y_step * step,
                              centre.x + x_step * step + size, centre.y + y_step * step + size)
                if index is None or top.begin_shapes_rec_touching(index, spot.enlarged(size, size)).at_end():
                    return spot
    raise SystemExit("mask_list_case.py: no empty spot found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=("moved", "metal", "unknown"))
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--top", default="rmh_top")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech"))
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--mask", default="Metal3")
    parser.add_argument("--layer", default="999/0")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"mask_list_case.py: no cell {arguments.top} in {arguments.source}")

    # MOVED CELL
    # The lowest, then leftmost, instance of the cell in the top goes one site to the right
    if arguments.case == "moved":
        instances = [instance for instance in top.each_inst()
                     if layout.cell(instance.cell_index).name == arguments.cell]
        if not instances:
            raise SystemExit(f"mask_list_case.py: no {arguments.cell} in {arguments.top}")
        instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
        before = instance.trans.disp
        instance.transform(db.Trans(round(arguments.site / layout.dbu), 0))
        print(f"moved {arguments.cell} at ({before.x * layout.dbu:.2f}, {before.y * layout.dbu:.2f}) "
              f"by {arguments.site} um")

    # ADDED SHAPE
    # A 1 um square on the mask's drawing layer, or on a layer the kit does not know
    else:
        if arguments.case == "metal":
            layer, datatype = kit_layer(arguments.tech, arguments.mask)
        else:
            layer, datatype = (int(value) for value in arguments.layer.split("/"))
            if kit_knows(arguments.tech, layer, datatype):
                raise SystemExit(f"mask_list_case.py: the kit knows {arguments.layer}")
        size = round(1.0 / layout.dbu)
        spot = empty_spot(layout, top, layout.find_layer(layer, datatype), size)
        top.shapes(layout.layer(layer, datatype)).insert(spot)
        print(f"added a 1 um square on {layer}/{datatype} at "
              f"({spot.left * layout.dbu:.2f}, {spot.bottom * layout.dbu:.2f})")

    layout.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
