#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'release_1_1'))
from spare_picture import def_components, lef_sizes  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_nets import net_entries  # noqa: E402

COLOURS = {'Metal1': '#1f77b4', 'Metal2': '#d62728', 'Metal3': '#2ca02c', 'Metal4': '#9467bd', 'Metal5': '#ff7f0e'}
WIDTHS = {'Metal1': 0.16, 'Metal2': 0.2, 'Metal3': 0.2, 'Metal4': 0.2, 'Metal5': 0.2}


def segments(entry, units):
    """Wire segments of a DEF net entry: (layer, x0, y0, x1, y1) in um."""
    found = []
    text = ' '.join(line.strip() for line in entry)
    for statement in re.split(r'\+ ROUTED|\bNEW\b', text)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', statement)
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                found.append((layer, previous[0] / units, previous[1] / units, current[0] / units, current[1] / units))
            previous = current
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--nets', required=True, help='the changed nets, one a line')
    parser.add_argument('--start', required=True, help='DEF before the change, whose wires are drawn grey')
    parser.add_argument('--used', required=True, help='spare-cell list with the used cells marked')
    parser.add_argument('--svg', required=True)
    parser.add_argument('--title', default='')
    parser.add_argument('--margin', type=float, default=12.0)
    parser.add_argument('--width', type=int, default=1200)
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        lines = handle.readlines()
    units = 1000.0
    for line in lines:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
            break
    _, entries, _, _ = net_entries(lines)
    with open(arguments.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    wires = [segment for name in changed for segment in segments(entries[name], units)]
    with open(arguments.start) as handle:
        _, old_entries, _, _ = net_entries(handle.readlines())
    old = {segment for name in changed if name in old_entries for segment in segments(old_entries[name], units)}
    used = set()
    for line in open(arguments.used):
        fields = line.strip().split(',')
        if len(fields) > 6 and fields[6]:
            used.add(fields[0])
    sizes = lef_sizes(arguments.lef)
    _, parts = def_components(arguments.def_path)

    xs = [x for wire in wires for x in (wire[1], wire[3])]
    ys = [y for wire in wires for y in (wire[2], wire[4])]
    x0, x1 = min(xs) - arguments.margin, max(xs) + arguments.margin
    y0, y1 = min(ys) - arguments.margin, max(ys) + arguments.margin
    scale = arguments.width / (x1 - x0)
    height = (y1 - y0) * scale
    top = 28

    def px(x):
        return (x - x0) * scale

    def py(y):
        return top + (y1 - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height + top + 30:.0f}">',
           '<rect width="100%" height="100%" fill="white"/>',
           f'<text x="6" y="18" font-family="DejaVu Sans" font-size="15">{arguments.title}</text>']
    for name, master, x, y, _ in parts:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if x + width < x0 or x > x1 or y + tall < y0 or y > y1:
            continue
        if name in used:
            fill, stroke = '#ffb000', '#a06000'
        elif name.startswith('spare_'):
            fill, stroke = '#fff0c0', '#c0a060'
        elif master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
            fill, stroke = '#f6f6f6', '#e4e4e4'
        else:
            fill, stroke = '#e8e8e8', '#b8b8b8'
        out.append(f'<rect x="{px(x):.1f}" y="{py(y + tall):.1f}" width="{width * scale:.1f}" height="{tall * scale:.1f}" '
                   f'fill="{fill}" stroke="{stroke}" stroke-width="0.5"/>')
    for wire in sorted(wires, key=lambda wire: wire not in old):
        layer, ax, ay, bx, by = wire
        colour = '#909090' if wire in old else COLOURS.get(layer, '#000000')
        width = max(WIDTHS.get(layer, 0.2) * scale, 3.0)
        left, right = sorted((px(ax), px(bx)))
        upper, lower = sorted((py(ay), py(by)))
        out.append(f'<rect x="{left - width / 2:.1f}" y="{upper - width / 2:.1f}" width="{right - left + width:.1f}" '
                   f'height="{lower - upper + width:.1f}" fill="{colour}"/>')
    legend = ['used spare cell', 'unused spare cell', 'wire kept from 1.1'] + \
        [layer for layer in COLOURS if any(w[0] == layer and w not in old for w in wires)]
    x = 6
    for item in legend:
        colour = {'used spare cell': '#ffb000', 'unused spare cell': '#fff0c0', 'wire kept from 1.1': '#909090'}.get(item, COLOURS.get(item))
        out.append(f'<rect x="{x}" y="{height + top + 10:.0f}" width="14" height="12" fill="{colour}" stroke="#808080"/>')
        out.append(f'<text x="{x + 18}" y="{height + top + 21:.0f}" font-family="DejaVu Sans" font-size="13">{item}</text>')
        x += 30 + 8 * len(item)
    out.append('</svg>')
    with open(arguments.svg, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print(f'{len(wires)} segments of {len(changed)} nets, {len([w for w in wires if w not in old])} new, in {x1 - x0:.0f} x {y1 - y0:.0f} um')


if __name__ == '__main__':
    main()
