#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    units = 1000.0
    die = None
    parts = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                parts.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    die, parts = def_components(arguments.def_path)
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    height = (y1 - y0) * scale
    top = 24

    def box(x, y, w, h):
        return x * scale, top + (y1 - y - h) * scale, max(w * scale, 0.6), max(h * scale, 0.6)

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height + top:.0f}">',
           f'<rect x="0" y="0" width="{arguments.width}" height="{height + top:.0f}" fill="white"/>',
           f'<text x="4" y="16" font-family="DejaVu Sans" font-size="13">{arguments.title}</text>',
           '<rect x="{:.1f}" y="{:.1f}" width="{:.1f}" height="{:.1f}" fill="none" stroke="black"/>'.format(*box(x0, y0, x1 - x0, y1 - y0))]
    groups = defaultdict(list)
    for name, master, x, y, _ in parts:
        w, h = sizes.get(master, (0, 0))
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if w > 50 or h > 50:
            out.append('<rect x="{:.1f}" y="{:.1f}" width="{:.1f}" height="{:.1f}" fill="#cfe3f0" stroke="#5080a0"/>'.format(*box(x, y, w, h)))
            bx, by, bw, bh = box(x, y, w, h)
            out.append(f'<text x="{bx + bw / 2:.0f}" y="{by + bh / 2:.0f}" font-family="DejaVu Sans" font-size="12" text-anchor="middle" fill="#305070">{name}</text>')
            continue
        match = re.match(r"spare_([A-Za-z0-9]+)_", name)
        if match:
            groups[match.group(1)].append((x, y, w, h))
            continue
        out.append('<rect x="{:.1f}" y="{:.1f}" width="{:.1f}" height="{:.1f}" fill="#b0b0b0"/>'.format(*box(x, y, w, h)))
    for group, cells in sorted(groups.items()):
        for x, y, w, h in cells:
            out.append('<rect x="{:.1f}" y="{:.1f}" width="{:.1f}" height="{:.1f}" fill="#e00000"/>'.format(*box(x, y, w, h)))
        gx0 = min(x for x, _, _, _ in cells)
        gy0 = min(y for _, y, _, _ in cells)
        gx1 = max(x + w for x, _, w, _ in cells)
        gy1 = max(y + h for _, y, _, h in cells)
        bx, by, bw, bh = box(gx0, gy0, gx1 - gx0, gy1 - gy0)
        out.append(f'<rect x="{bx - 3:.1f}" y="{by - 3:.1f}" width="{bw + 6:.1f}" height="{bh + 6:.1f}" fill="none" stroke="#e00000" stroke-width="1.5"/>')
        out.append(f'<text x="{bx + bw + 5:.0f}" y="{by + 10:.0f}" font-family="DejaVu Sans" font-size="12" fill="#a00000">{group}</text>')
    out.append("</svg>")
    with open(arguments.svg, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{arguments.svg}: {sum(len(cells) for cells in groups.values())} spare cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
