#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'release_1_1'))
import derive_patch as base  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from derive_spare_patch import read_netlist  # noqa: E402


# INPUTS
def read_mapped(path, outputs):
    """Cells of the mapped function: (instance, cell, {pin: net}), inputs and output."""
    netlist = base.Netlist(path, outputs, set())
    cells = [(instance, cell, pins) for instance, (cell, pins) in sorted(netlist.cells.items())]
    inputs = sorted(port for port, direction in netlist.ports.items() if direction == 'input')
    output = [port for port, direction in netlist.ports.items() if direction == 'output']
    if len(output) != 1:
        raise SystemExit(f'{path}: one output expected')
    return cells, inputs, output[0]


def read_places(path):
    """Lower-left corner of every placed instance of a DEF, in um."""
    places = {}
    units = 1000
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if found:
                units = int(found.group(1))
            found = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if found:
                places[found.group(1).replace('\\', '')] = (int(found.group(3)) / units, int(found.group(4)) / units)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def odb_name(name):
    """A name as the database keeps it: brackets that are not a bus index escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--point', required=True, help='rectification point from derive_spare_patch.py')
    parser.add_argument('--mapped', required=True, help='the new function mapped to the spare cells\' kinds')
    parser.add_argument('--layout', required=True, help='routed netlist of the released layout')
    parser.add_argument('--blocks', nargs='*', default=[])
    parser.add_argument('--def', dest='def_file', required=True, help='released DEF')
    parser.add_argument('--spares', required=True, help='spare-cell list of the released layout')
    parser.add_argument('--prefix', default='eco12_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--used', required=True, help='the spare-cell list with the used cells marked')
    args = parser.parse_args()

    functions = {}
    outputs, sequential = base.read_liberty(args.liberty, functions)
    for path in args.blocks:
        more_outputs, _ = base.read_liberty(path)
        outputs.update(more_outputs)
        sequential |= set(more_outputs)
    with open(args.point) as handle:
        point = json.load(handle)
    cells, inputs, output = read_mapped(args.mapped, outputs)
    layout = read_netlist(args.layout, outputs, sequential, functions)
    places = read_places(args.def_file)
    with open(args.spares) as handle:
        spares = list(csv.DictReader(handle))

    # PINS THAT THE FUNCTION MEETS
    # Each input is a net of the layout, reached at its driver; the output
    # takes over the rectified net's loads.
    if len(inputs) != len(point['leaves']):
        raise SystemExit('the mapped function and the point disagree in their inputs')
    leaf_of = dict(zip(point['inputs'], point['leaves']))
    ends = {}
    drivers = {}
    for name, leaf in leaf_of.items():
        instance, pin = layout.driver[leaf]
        drivers[name] = (instance, pin)
        ends[name] = [places[instance]]
    loads = [load.rsplit('/', 1) for load in point['loads']]
    ends[output] = [places[instance] for instance, _ in loads]

    # GROUPS
    free = {}
    for spare in spares:
        if spare['cell'] in ('sg13g2_tiehi', 'sg13g2_tielo'):
            continue
        free.setdefault(spare['group'], {}).setdefault(spare['cell'], []).append(spare)
    needed = {}
    for _, cell, _ in cells:
        needed[cell] = needed.get(cell, 0) + 1
    centres = {}
    for group, kinds in free.items():
        members = [(float(spare['x_um']), float(spare['y_um'])) for kind in kinds.values() for spare in kind]
        centres[group] = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
    pins = [place for places_of_net in ends.values() for place in places_of_net]

    def group_cost(group):
        return sum(distance(centres[group], place) for place in pins)

    fitting = [group for group in free
               if all(len(free[group].get(cell, [])) >= count for cell, count in needed.items())]
    if not fitting:
        lacking = {cell: count for cell, count in needed.items()
                   if max(len(kinds.get(cell, [])) for kinds in free.values()) < count}
        raise SystemExit(f'no spare group holds the function: it needs {needed}, short of {lacking}')
    group = min(fitting, key=group_cost)

    # CELLS OF THE GROUP
    # Every assignment of the group's cells to the function's is tried, and
    # the one with the shortest total net spans taken.
    def position(spare):
        return (float(spare['x_um']), float(spare['y_um']))

    options = []
    for instance, cell, _ in cells:
        options.append([spare for spare in free[group][cell]])
    best = None
    for choice in itertools.product(*options):
        if len({spare['name'] for spare in choice}) != len(choice):
            continue
        nets = {name: list(places_of_net) for name, places_of_net in ends.items()}
        for (instance, cell, connections), spare in zip(cells, choice):
            for pin, net in connections.items():
                nets.setdefault(net, []).append(position(spare))
        span = 0.0
        for members in nets.values():
            xs = [x for x, _ in members]
            ys = [y for _, y in members]
            span += max(xs) - min(xs) + max(ys) - min(ys)
        if best is None or span < best[0]:
            best = (span, choice)
    span, choice = best

    # PATCH
    def net_of(net):
        if net in leaf_of:
            instance, pin = drivers[net]
            return f'driver {tcl_word(odb_name(instance))} {pin}'
        if net == output:
            return f'new {tcl_word(args.prefix + point["net"])}'
        return f'new {tcl_word(args.prefix + net.strip("_"))}'

    lines = ['# Generated by eco/release_1_2/assign_spares.py from the derived point and the mapped function.',
             '# Each used spare pin: instance, pin, and the net it joins (a new net, or the net at a driver).',
             'set ::spare_pins {']
    used = []
    for (instance, cell, connections), spare in zip(cells, choice):
        used.append(spare['name'])
        for pin, net in sorted(connections.items()):
            lines.append(f'  {{{tcl_word(spare["name"])} {pin} {net_of(net)}}}')
    lines.append('}')
    lines.append('# Loads of the rectified net that move to the new function\'s output')
    lines.append('set ::moved_loads {')
    for instance, pin in loads:
        lines.append(f'  {{{tcl_word(odb_name(instance))} {pin} {tcl_word(args.prefix + point["net"])}}}')
    lines.append('}')
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    report = [f'rectified net {point["net"]}: driver {point["driver"]}, loads {" ".join(point["loads"])}',
              f'inputs: ' + ', '.join(f'{name} = {leaf}' for name, leaf in leaf_of.items()),
              f'spare group {group} at {centres[group][0]:.1f} {centres[group][1]:.1f} um; '
              f'sum of distances to the pins met {group_cost(group):.1f} um; next: '
              + ', '.join(f'{other} {group_cost(other):.1f} um' for other in sorted(fitting, key=group_cost)[1:4]),
              f'total net span {span:.1f} um',
              'function cell, kind, spare cell, its place, pins it meets and their distance:']
    for (instance, cell, connections), spare in zip(cells, choice):
        meets = []
        for pin, net in sorted(connections.items()):
            for place in ends.get(net, []):
                meets.append(f'{pin} {distance(position(spare), place):.1f} um')
        report.append(f'  {instance} {cell} -> {spare["name"]} at {spare["x_um"]} {spare["y_um"]}; '
                      + ('; '.join(meets) if meets else 'meets only other spare cells'))
    report.append('spare cells left in each group (ties not counted):')
    for other in sorted(free):
        left = sum(len(kind) for kind in free[other].values()) - (len(used) if other == group else 0)
        kinds = ', '.join(f'{cell.replace("sg13g2_", "")} {len(kind) - sum(1 for name in used if name in {s["name"] for s in kind})}'
                          for cell, kind in sorted(free[other].items()))
        report.append(f'  {other}: {left} ({kinds})')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))

    with open(args.used, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(list(spares[0].keys()) + ['used_by'])
        for spare in spares:
            role = ''
            if spare['name'] in used:
                role = f'release 1.2, {args.prefix}{point["net"]}'
            writer.writerow(list(spare.values()) + [role])


if __name__ == '__main__':
    main()
