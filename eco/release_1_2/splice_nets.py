#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(lines):
    """NETS section of a DEF: the lines before it, its entries by name in
    order, and the lines after it."""
    start = next(index for index, line in enumerate(lines) if re.match(r'\s*NETS \d+ ;', line))
    end = next(index for index, line in enumerate(lines) if index > start and re.match(r'\s*END NETS', line))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        found = re.match(r'\s*- (\S+)', line)
        if found and current is None:
            current = found.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f'splice_nets.py: unexpected line in NETS: {line.strip()}')
        entries[current].append(line)
        if line.rstrip().endswith(';'):
            current = None
    if current is not None:
        raise SystemExit('splice_nets.py: the last net entry does not end')
    return lines[:start], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='DEF whose wiring stays')
    parser.add_argument('--routed', required=True, help='DEF of the session that routed the changed nets')
    parser.add_argument('--nets', required=True, help='the changed nets, a name a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.released) as handle:
        released = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    head, entries, order, tail = net_entries(released)
    _, routed_entries, _, _ = net_entries(routed)

    # Components must be the same cells in the same places in both
    def components(lines):
        start = next(index for index, line in enumerate(lines) if line.startswith('COMPONENTS'))
        end = next(index for index, line in enumerate(lines) if line.startswith('END COMPONENTS'))
        return lines[start:end]

    if components(released) != components(routed):
        raise SystemExit('splice_nets.py: the routed session changed the components')

    added = 0
    for name in changed:
        if name not in routed_entries:
            raise SystemExit(f'splice_nets.py: {name} is not in the routed DEF')
        if name not in entries:
            order.append(name)
            added += 1
        entries[name] = routed_entries[name]
    out = list(head)
    out.append(f'NETS {len(order)} ;\n')
    for name in order:
        out.extend(entries[name])
    out.extend(tail)
    with open(args.out, 'w') as handle:
        handle.writelines(out)
    print(f'{len(changed)} nets taken from the routed session ({added} new), {len(order) - len(changed)} kept as released')


if __name__ == '__main__':
    sys.exit(main())
