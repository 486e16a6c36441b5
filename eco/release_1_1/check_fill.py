#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    units = 1000.0
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                found[name] = (master, int(x) / units, int(y) / units, orient)
            elif line.strip().startswith("- "):
                raise SystemExit(f"check_fill.py: cannot read component line in {path}: {line.strip()}")
    return found


def sizes(path):
    found = {}
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            found[macro] = (float(words[1]), float(words[3]))
    return found


# Sign-off's frozen placement item counts no fill cell, so the start and
# final DEFs are compared here.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("removed")
    parser.add_argument("lef")
    parser.add_argument("--refill", default="FILLER_R11_")
    parser.add_argument("--patch", default=None)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    removed = set()
    swept = set()
    for line in open(arguments.removed):
        words = line.split()
        if len(words) == 1 or (len(words) == 2 and words[0] == "fill"):
            removed.add(words[-1])
        elif len(words) == 2 and words[0] == "swept":
            swept.add(words[1])
        elif words:
            raise SystemExit(f"check_fill.py: cannot read {arguments.removed}: {line.strip()}")
    new_kinds = ("spare_",) + ((arguments.patch,) if arguments.patch else ())
    cell_sizes = sizes(arguments.lef)
    spares = [(name, entry) for name, entry in final.items() if name.startswith(new_kinds)]

    def box(entry):
        master, x, y, _ = entry
        width, height = cell_sizes[master]
        return x, y, x + width, y + height

    def overlaps(a, b):
        return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6

    faults = []
    gone = 0
    for name, entry in start.items():
        if name in final:
            if final[name] != entry:
                faults.append(f"{name} ({entry[0]}) moved or changed: {entry[1:]} to {final[name][1:]}")
            continue
        gone += 1
        if name in swept:
            if "fill" in entry[0]:
                faults.append(f"{name} ({entry[0]}) is listed as swept but is fill")
            continue
        if name not in removed:
            faults.append(f"{name} ({entry[0]}) is gone but not listed as fill taken out")
        elif "fill" not in entry[0]:
            faults.append(f"{name} ({entry[0]}) is listed as fill but is not")
        elif not any(overlaps(box(entry), box(spare)) for _, spare in spares):
            faults.append(f"{name} was taken out but no new cell covers it")
    listed_but_there = sorted(name for name in removed if name in final)
    if listed_but_there:
        faults.append(f"{len(listed_but_there)} listed fill cells are still there, first {listed_but_there[0]}")
    new = [name for name in final if name not in start]
    listed_swept = sorted(name for name in swept if name in final)
    if listed_swept:
        faults.append(f"{len(listed_swept)} listed swept cells are still there, first {listed_swept[0]}")
    strange = [name for name in new if not name.startswith(new_kinds + (arguments.refill,))]
    if strange:
        faults.append(f"{len(strange)} new cells are neither spares nor refill, first {strange[0]}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    spare_count = sum(1 for name in new if name.startswith("spare_"))
    patch_count = sum(1 for name in new if arguments.patch and name.startswith(arguments.patch))
    print(f"start cells {len(start)}, unchanged {len(start) - gone}, gone {gone} ({len(swept)} swept); "
          f"new: {spare_count} spares, {patch_count} of the netlist change, "
          f"{len(new) - spare_count - patch_count - len(strange)} refill")
    if faults:
        print(f"FILL CHECK FAIL: {len(faults)} faults")
        return 1
    print("FILL CHECK PASS: only fill under new cells and the listed swept cells were taken out, and no other cell moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
