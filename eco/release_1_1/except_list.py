#!/usr/bin/env python3
"""Writes the [frozen] except entries for the fill that the spare-cell session
took out: one line of names for each spare group, under a comment that gives
the reason, with each fill cell put to the group of the nearest spare cell.

    except_list.py FILL_REMOVED.txt START.def SPARE_CELLS.csv
"""
import csv
import re
import sys


def fill_places(def_path, names):
    """Lower-left corners of the named components in a DEF, in DEF units."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in names:
                places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    names = [line.strip() for line in open(sys.argv[1]) if line.strip()]
    places = fill_places(sys.argv[2], set(names))
    missing = [name for name in names if name not in places]
    if missing:
        print(f"except_list.py: {len(missing)} fill cells are not in {sys.argv[2]}, first {missing[0]}", file=sys.stderr)
        return 1
    spares = [(row["group"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(open(sys.argv[3]))]
    groups = {}
    for name in names:
        x, y = places[name]
        group = min(spares, key=lambda spare: abs(spare[1] - x) + abs(spare[2] - y))[0]
        groups.setdefault(group, []).append(name)

    def order(name):
        row, site = name.rsplit("_", 2)[-2:]
        return int(row), int(site)

    print("except = [")
    for group in sorted(groups, key=lambda group: (group[:2], int(group[2:]) if group[2:].isdigit() else group)):
        cells = sorted(groups[group], key=order)
        print(f"  # fill under spare group {group} (spare_{group}_*): {len(cells)} cells")
        for start in range(0, len(cells), 6):
            print("  " + " ".join(f'"{name}",' for name in cells[start:start + 6]))
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
