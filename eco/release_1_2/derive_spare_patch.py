#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'release_1_1'))
import derive_patch as base  # noqa: E402

# The 1.1 patterns miss the narrow-read condition, which needs a dozen bits
# at once; more patterns and more one-shares meet it.
base.PATTERNS = 16384
base.ONE_SHARES = (0.5, 0.97, 0.03, 0.25, 0.75, 0.1, 0.9, 0.5)

MASK = (1 << base.PATTERNS) - 1


# SIMULATION WITH ONE NET FORCED
def fanout_order(netlist, net):
    """Logic nets downstream of a net, in an order that evaluates each after
    its inputs, and the points (register, macro and port inputs) they reach."""
    reached = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for instance, pin in netlist.loads.get(current, []):
            if not netlist.is_logic(instance):
                continue
            cell, pins = netlist.cells[instance]
            for out_pin, out_net in pins.items():
                if netlist.is_output(cell, out_pin) and out_net not in reached:
                    reached.add(out_net)
                    stack.append(out_net)
    order = []
    done = set()

    def visit(current):
        if current in done or current not in reached:
            return
        done.add(current)
        instance = netlist.cone_driver(current)
        cell, pins = netlist.cells[instance]
        for pin, input_net in pins.items():
            if not netlist.is_output(cell, pin):
                visit(input_net)
        order.append(current)

    for current in sorted(reached):
        visit(current)
    return order


def forced_values(netlist, functions, memo, compiled, net, bits, order):
    """Values of the nets downstream of net with net held at bits."""
    changed = {net: bits}

    def value(current):
        if current in changed:
            return changed[current]
        return memo[current]

    for current in order:
        instance, out_pin = netlist.driver[current]
        cell, connections = netlist.cells[instance]
        key = (cell, out_pin)
        if key not in compiled:
            compiled[key] = compile(base.python_function(functions[key]), cell, 'eval')
        pins = {name: value(input_net) for name, input_net in connections.items()
                if not netlist.is_output(cell, name)}
        changed[current] = eval(compiled[key], {}, {'pins': pins}) & MASK
    return changed


def point_nets(netlist):
    """Each point of the netlist and the net at it."""
    points = {}
    for instance, (cell, connections) in netlist.cells.items():
        if netlist.is_logic(instance):
            continue
        owner = base.stable_name(instance)
        for pin, net in connections.items():
            if not netlist.is_output(cell, pin):
                points[f'{owner}/{pin}'] = net
    for port, direction in netlist.ports.items():
        if direction == 'output':
            points[f'port {port}'] = port
    return points


def fanin_nets(netlist, net):
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        instance = netlist.cone_driver(current)
        if instance is None:
            continue
        cell, pins = netlist.cells[instance]
        for pin, input_net in pins.items():
            if not netlist.is_output(cell, pin):
                stack.append(input_net)
    return nets


def read_netlist(path, outputs, sequential, functions):
    """A netlist whose assign statements (a port given a net) become buffers."""
    with open(path) as handle:
        text = handle.read()
    count = 0

    def buffer(found):
        nonlocal count
        count += 1
        return f' eco_assign assign_{count} (.X({found.group(1)} ), .A({found.group(2)} ));'

    text = re.sub(r'\bassign\s+(\S+)\s*=\s*(\S+)\s*;', buffer, text)
    outputs['eco_assign'] = ['X']
    functions[('eco_assign', 'X')] = 'A'
    with tempfile.NamedTemporaryFile('w', suffix='.v', delete=False) as handle:
        handle.write(text)
    try:
        return base.Netlist(handle.name, outputs, sequential)
    finally:
        os.unlink(handle.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--blocks', nargs='*', default=[])
    parser.add_argument('--layout', required=True, help='routed netlist of the released layout')
    parser.add_argument('--released', required=True, help='synthesis of the released RTL')
    parser.add_argument('--changed', required=True, help='synthesis of the changed RTL')
    parser.add_argument('--json', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs, sequential, functions = {}, set(), {}
    for path in args.liberty:
        more_outputs, more_sequential = base.read_liberty(path, functions)
        outputs.update(more_outputs)
        sequential |= more_sequential
    for path in args.blocks:
        more_outputs, _ = base.read_liberty(path)
        outputs.update(more_outputs)
        sequential |= set(more_outputs)
    layout = read_netlist(args.layout, outputs, sequential, functions)
    released = read_netlist(args.released, outputs, sequential, functions)
    changed = read_netlist(args.changed, outputs, sequential, functions)

    # CHANGED POINTS
    # The two syntheses give the points that the RTL change moves. The layout
    # must agree with the released synthesis there; elsewhere each point that
    # a forced net reaches must keep the layout's own value, since the layout
    # adds scan, buffers and spare cells.
    synthesized, _ = base.values(released, functions)
    after, changed_bits = base.values(changed, functions)
    before, layout_bits = base.values(layout, functions)
    missing = sorted(set(synthesized) ^ set(after))
    if missing:
        raise SystemExit('the two syntheses differ in their points: ' + ' '.join(missing[:10]))
    differing = sorted(point for point in after if after[point][0] != synthesized[point][0])
    if not differing:
        raise SystemExit('no register, macro or port input differs')
    unmatched = [point for point in differing if point not in before or before[point][0] != synthesized[point][0]]
    if unmatched:
        raise SystemExit('the layout differs from the released synthesis at changed points: ' + ' '.join(unmatched[:10]))
    shared = sorted(set(before) & set(after))
    layout_points = point_nets(layout)
    target = {point: before[point][0] for point in before}
    for point in differing:
        target[point] = after[point][0]

    # RECTIFICATION POINT
    # A net of the layout whose fan-in reaches every changed point, and which,
    # given the right value in each pattern, makes every point that it reaches
    # equal to the changed synthesis. The one nearest the registers' inputs
    # side of the cone with the smallest fan-in is taken.
    common = None
    for point in differing:
        cone = fanin_nets(layout, layout_points[point])
        common = cone if common is None else common & cone
    candidates = sorted(net for net in common if layout.cone_driver(net) is not None)
    compiled = {}
    by_net = {}
    for point, net in layout_points.items():
        by_net.setdefault(net, []).append(point)
    found = []
    for net in candidates:
        order = fanout_order(layout, net)
        reached = [point for current in [net] + order for point in by_net.get(current, []) if point in target]
        if not set(differing) <= set(reached):
            continue
        good = []
        for bits in (0, MASK):
            values = forced_values(layout, functions, layout_bits, compiled, net, bits, order)
            agree = MASK
            for point in reached:
                agree &= ~(values[layout_points[point]] ^ target[point]) & MASK
            good.append(agree)
        if good[0] | good[1] != MASK:
            continue
        need_one = good[1] & ~good[0] & MASK
        need_zero = good[0] & ~good[1] & MASK
        found.append((len(fanin_nets(layout, net)), net, need_one, need_zero))
    if not found:
        raise SystemExit('no single net of the layout rectifies the change')
    found.sort()
    _, point_net, need_one, need_zero = found[0]
    care = need_one | need_zero

    # NEW FUNCTION
    # A net of the changed synthesis that takes the required value wherever
    # one is required; its cone gives the support, cut at nets that the
    # layout has with the same bits.
    # Either polarity serves: the truth table below is built from the
    # required values, not from the net's.
    matches = sorted(net for net, bits in changed_bits.items()
                     if (bits ^ need_one) & care == 0 or (bits ^ need_one ^ MASK) & care == 0)
    if not matches:
        raise SystemExit(f'{point_net}: no net of the changed synthesis has the required function')
    existing = {}
    for net in sorted(layout_bits):
        if net in layout.driver or net in layout.ports:
            existing.setdefault(layout_bits[net], net)

    def support(net):
        """Leaves of a net's cone: nets that the layout has, by bits."""
        leaves = set()
        cells = set()
        cut = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            bits = changed_bits[current]
            if current != net and bits in existing and bits not in (0, MASK):
                leaves.add(existing[bits])
                cut[current] = existing[bits]
                continue
            instance = changed.cone_driver(current)
            if instance is None:
                raise SystemExit(f'{current}: a cone end that the layout lacks')
            cells.add(instance)
            cell, pins = changed.cells[instance]
            for pin, input_net in pins.items():
                if not changed.is_output(cell, pin):
                    stack.append(input_net)
        return sorted(leaves), cells, cut

    choices = []
    for net in matches:
        try:
            leaves, cells, cut = support(net)
        except SystemExit:
            continue
        choices.append((len(leaves), len(cells), net, leaves, cut))
    if not choices:
        raise SystemExit(f'{point_net}: the matching nets end at nets that the layout lacks')
    choices.sort()
    _, _, new_net, leaves, cut = choices[0]
    if len(leaves) > 10:
        raise SystemExit(f'{point_net}: the new function has {len(leaves)} inputs')

    # TRUTH TABLE
    # The changed synthesis' own function of that net over its inputs, in
    # the polarity that the layout needs. It must give every value that the
    # patterns require.
    rows = 1 << len(leaves)
    row_mask = (1 << rows) - 1
    leaf_rows = {leaf: sum(1 << row for row in range(rows) if (row >> index) & 1)
                 for index, leaf in enumerate(leaves)}
    memo = {current: leaf_rows[leaf] for current, leaf in cut.items()}
    compiled = {}

    def evaluate(current):
        if current in memo:
            return memo[current]
        instance = changed.cone_driver(current)
        cell, connections = changed.cells[instance]
        out_pin = changed.driver[current][1]
        key = (cell, out_pin)
        if key not in compiled:
            compiled[key] = compile(base.python_function(functions[key]), cell, 'eval')
        pins = {name: evaluate(input_net) for name, input_net in connections.items()
                if not changed.is_output(cell, name)}
        memo[current] = eval(compiled[key], {}, {'pins': pins}) & row_mask
        return memo[current]

    function = evaluate(new_net)
    if (changed_bits[new_net] ^ need_one) & care != 0:
        function ^= row_mask
    leaf_bits = [layout_bits[leaf] for leaf in leaves]
    for pattern in range(base.PATTERNS):
        if not (care >> pattern) & 1:
            continue
        row = sum(((bits >> pattern) & 1) << index for index, bits in enumerate(leaf_bits))
        if (function >> row) & 1 != (need_one >> pattern) & 1:
            raise SystemExit(f'{point_net}: {new_net} misses a required value')
    ones = [row for row in range(rows) if (function >> row) & 1]
    zeros = [row for row in range(rows) if not (function >> row) & 1]
    met = set()
    for pattern in range(base.PATTERNS):
        if (care >> pattern) & 1:
            met.add(sum(((bits >> pattern) & 1) << index for index, bits in enumerate(leaf_bits)))
    free = sorted(set(range(rows)) - met)

    # OUTPUT
    names = [f'x{index}' for index in range(len(leaves))]
    terms = []
    for row in ones:
        terms.append(' & '.join(name if (row >> index) & 1 else f'!{name}' for index, name in enumerate(names)))
    lines = [f'// Generated by eco/release_1_2/derive_spare_patch.py: the new function of {point_net}.',
             f'module eco_function ({", ".join(names)}, y);',
             f'  input {", ".join(names)};',
             '  output y;',
             f'  assign y = {" | ".join(f"({term})" for term in terms) if terms else "1b0"};',
             'endmodule']
    with open(args.verilog, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    loads = [f'{instance}/{pin}' for instance, pin in layout.loads.get(point_net, [])]
    driver = '/'.join(layout.driver[point_net])
    result = {'net': point_net, 'driver': driver, 'loads': loads, 'leaves': leaves,
              'inputs': names, 'changed_net': new_net, 'ones': ones, 'zeros': zeros, 'never_met': free,
              'differing': differing}
    with open(args.json, 'w') as handle:
        json.dump(result, handle, indent=1)
        handle.write('\n')
    report = [f'points compared: {len(shared)}',
              f'points changed: {len(differing)}',
              f'single nets that rectify every changed point: {len(found)}',
              f'rectified net: {point_net} (driver {driver}, {len(loads)} loads)',
              f'function from the changed synthesis: {new_net}, inputs {" ".join(leaves)}',
              f'input combinations: {len(ones)} give 1, {len(zeros)} give 0; {len(met)} met by the patterns where the net matters']
    report += ['changed points:'] + [f'  {point}' for point in differing]
    report += ['other nets that rectify:'] + [f'  {net} (fan-in {size})' for size, net, _, _ in found[1:20]]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:6]))


if __name__ == '__main__':
    main()
