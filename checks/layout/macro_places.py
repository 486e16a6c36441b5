#!/usr/bin/env python3
import argparse
import sys


class CheckError(Exception):
    pass


# LEF

def block_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    if words[1] == "BLOCK":
                        masters.add(macro)
                    macro = None
    if not masters:
        raise CheckError("no CLASS BLOCK macro in " + ", ".join(paths))
    return masters


# DEF

def read_macros(path, masters):
    design = None
    units = None
    entries = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if inside:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                entries.append(line)
            elif words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
    if not inside:
        raise CheckError(f"{path} has no COMPONENTS section")
    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")

    macros = {}
    for entry in " ".join(entries).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise CheckError(f"{path}: cannot read the place of {name}")
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
        macros[name] = {"master": master, "place": place}
    if not macros:
        raise CheckError(f"{path} holds no instance of " + ", ".join(sorted(masters)))
    return design, units, macros


def where(macro, units):
    if macro["place"] is None:
        return "unplaced"
    x, y, orientation = macro["place"]
    return f"({x / units:.3f}, {y / units:.3f}) {orientation}"


# COMPARISON

def compare(layout, reference):
    _, units, macros = layout
    _, reference_units, reference_macros = reference
    misses = []
    lines = []
    for name in sorted(set(macros) | set(reference_macros)):
        macro = macros.get(name)
        planned = reference_macros.get(name)
        if macro is None:
            misses.append(f"{name} is missing")
            lines.append(f"  {name:<30} {'-':<32} reference {where(planned, reference_units)}")
            continue
        text = f"  {name:<30} {where(macro, units):<32}"
        before = len(misses)
        if planned is None:
            misses.append(f"{name} is not in the reference")
            lines.append(text + " reference -")
            continue
        if macro["master"] != planned["master"]:
            misses.append(f"{name} is a {macro['master']}, the reference a {planned['master']}")
        if macro["place"] is None or planned["place"] is None:
            if macro["place"] != planned["place"]:
                misses.append(f"{name} is {where(macro, units)}, the reference {where(planned, reference_units)}")
        else:
            x, y, orientation = macro["place"]
            reference_x, reference_y, reference_orientation = planned["place"]
            # Compare in the finer of the two DEF units, so that no rounding hides a move.
            scale = max(units, reference_units)
            dx = x * scale // units - reference_x * scale // reference_units
            dy = y * scale // units - reference_y * scale // reference_units
            if dx or dy:
                misses.append(f"{name} moved by ({dx / scale:+.3f}, {dy / scale:+.3f}) um")
            if orientation != reference_orientation:
                misses.append(f"{name} is turned {orientation}, the reference {reference_orientation}")
        lines.append(text + (" same" if len(misses) == before else f" reference {where(planned, reference_units)}"))
    return lines, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to check")
    parser.add_argument("--reference", required=True, help="DEF whose macro places are kept")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro (repeatable)")
    args = parser.parse_args()

    try:
        masters = block_masters(args.lef)
        layout = read_macros(args.def_file, masters)
        reference = read_macros(args.reference, masters)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"MACRO PLACES FAIL: {error}")
        return 2

    design = layout[0] or args.def_file
    print(f"{design}: {args.def_file} against {args.reference}")
    lines, misses = compare(layout, reference)
    for line in lines:
        print(line)
    for miss in misses:
        print(f"MISS: {miss}")
    count = len(set(layout[2]) | set(reference[2]))
    if misses:
        print(f"MACRO PLACES FAIL at {design}: {len(misses)} misses over {count} macro instances")
        return 1
    print(f"MACRO PLACES PASS at {design}: {count} macro instances placed and turned as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
