#!/usr/bin/env python3
import argparse
import random
import re
import sys

sys.setrecursionlimit(20000)


# LIBERTY
def read_liberty(path, functions=None):
    """Output pins of each cell, and the cells that hold state."""
    outputs = {}
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, [])
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.add(cell)
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?', line):
                outputs[cell].append(pin)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin and functions is not None:
                functions[(cell, pin)] = found.group(1)
    return outputs, sequential


# NETLIST
TOKEN = re.compile(r'\\\S+|\d+\'[bhd][0-9a-fA-F]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){}.,;:\[\]]|\S')


def net_name(token):
    return token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.cells = {}        # instance -> (cell, {pin: net})
        self.ports = {}        # port bit -> direction
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}       # net -> (instance, pin)
        self.loads = {}        # net -> [(instance, pin)]
        self.read(path)
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, [])

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        widths = {}
        while position < len(tokens):
            token = tokens[position]
            if token in ('input', 'output'):
                direction = token
                position += 1
                width = None
                if tokens[position] == '[':
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        name = net_name(tokens[position])
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f'{name}[{bit}]'] = direction
                            widths[name] = width
                        else:
                            self.ports[name] = direction
                    position += 1
            elif token == 'wire':
                while tokens[position] != ';':
                    position += 1
            elif token in ('module', 'endmodule'):
                while token == 'module' and tokens[position] != ';':
                    position += 1
            elif token == 'assign':
                raise SystemExit(f'{path}: assign statements are not expected')
            elif re.match(r'[\w\\]', token) and position + 2 < len(tokens) and tokens[position + 2] == '(':
                cell = token
                instance = net_name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ')' or tokens[position + 1] != ';':
                    if tokens[position] == '.':
                        pin = tokens[position + 1]
                        position += 3
                        bits = []
                        while tokens[position] != ')':
                            if tokens[position] not in ('{', '}', ','):
                                bits.append(net_name(tokens[position]))
                            position += 1
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                    position += 1
                self.cells[instance] = (cell, pins)
                position += 1
            position += 1

    def is_logic(self, instance):
        cell = self.cells[instance][0]
        return cell in self.outputs and cell not in self.sequential

    def cone_driver(self, net):
        """The logic cell that drives a net, or None at a cone's end."""
        if net not in self.driver:
            return None
        instance, _ = self.driver[net]
        return instance if self.is_logic(instance) else None


# FUNCTIONS
# Every point is simulated over the same patterns in both netlists, with each
# cone end given the same bits by name. Patterns come in batches whose ones
# are rare, even or common, so that a counter at all ones is met often.
# Patterns can miss a change, so sign-off's equivalence checks prove the
# result.
PATTERNS = 3072
ONE_SHARES = (0.5, 0.97, 0.03)


def stable_name(instance):
    """A register or gate by its RTL name, without the suffix that synthesis
    gives a flop for its kind, which changes where its enable does."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


def end_name(netlist, net):
    """A cone end by a name that both syntheses share."""
    if net not in netlist.driver:
        return f'port {net}' if net in netlist.ports else f'const {net}'
    instance, pin = netlist.driver[net]
    cell = netlist.cells[instance][0]
    if cell in netlist.sequential:
        return f'register {stable_name(instance)}/{pin}'
    return f'block {instance}/{pin}'


def end_bits(name):
    """The same pseudo-random bits for an end's name in every netlist."""
    if name.startswith('const '):
        return -1 if name.endswith("1'b1") else 0
    generator = random.Random(name)
    bits = 0
    batch = PATTERNS // len(ONE_SHARES)
    for index, share in enumerate(ONE_SHARES):
        for bit in range(batch):
            if generator.random() < share:
                bits |= 1 << (index * batch + bit)
    return bits


def python_function(text):
    text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', text).strip()


def values(netlist, functions):
    mask = (1 << PATTERNS) - 1
    memo = {}
    compiled = {}

    def value(net):
        if net in memo:
            return memo[net]
        instance = netlist.cone_driver(net)
        if instance is None:
            bits = end_bits(end_name(netlist, net))
        else:
            cell, connections = netlist.cells[instance]
            pin = netlist.driver[net][1]
            key = (cell, pin)
            if key not in compiled:
                if key not in functions:
                    raise SystemExit(f'no function for {cell}/{pin}')
                compiled[key] = compile(python_function(functions[key]), key[0], 'eval')
            pins = {name: value(input_net) for name, input_net in connections.items()
                    if not netlist.is_output(cell, name)}
            bits = eval(compiled[key], {}, {'pins': pins})
        memo[net] = bits & mask
        return memo[net]

    points = {}
    for instance, (cell, connections) in netlist.cells.items():
        if netlist.is_logic(instance):
            continue
        owner = stable_name(instance)
        for pin, net in connections.items():
            if not netlist.is_output(cell, pin):
                points[f'{owner}/{pin}'] = (value(net), instance, pin)
    for port, direction in netlist.ports.items():
        if direction == 'output':
            points[f'port {port}'] = (value(port), None, None)
    return points, memo


def cone(netlist, nets, reuse):
    """Logic cells of the fan-in cones of nets, the nets at their ends, and
    the nets that an existing net of the same function takes over."""
    cells = set()
    leaves = set()
    reused = {}
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = netlist.cone_driver(net)
        if instance is None:
            leaves.add(net)
            continue
        if net not in nets and net in reuse:
            reused[net] = reuse[net]
            continue
        cells.add(instance)
        cell, pins = netlist.cells[instance]
        for pin, input_net in pins.items():
            if not netlist.is_output(cell, pin):
                stack.append(input_net)
    return cells, leaves, reused


def layout_nets(path):
    """Net names of the routed layout's netlist."""
    names = set()
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*(wire|input|output)\s+(\[[^\]]*\]\s*)?(\\\S+|[\w$]+)', line)
            if found:
                names.add(net_name(found.group(3)))
    return names


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True, nargs='+', help='standard cells')
    parser.add_argument('--blocks', nargs='*', default=[], help='Liberty of hardened blocks')
    parser.add_argument('--released', required=True, help='released synthesis')
    parser.add_argument('--changed', required=True, help='1.1 synthesis, which the cones are taken from')
    parser.add_argument('--layout', help='routed netlist, whose nets of the same function are reused')
    parser.add_argument('--prefix', default='eco11_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    outputs = {}
    sequential = set()
    functions = {}
    for path in args.liberty:
        more_outputs, more_sequential = read_liberty(path, functions)
        outputs.update(more_outputs)
        sequential |= more_sequential
    for path in args.blocks:
        more_outputs, _ = read_liberty(path)
        outputs.update(more_outputs)
        sequential |= set(more_outputs)
    released = Netlist(args.released, outputs, sequential)
    changed = Netlist(args.changed, outputs, sequential)
    patch = changed

    # CHANGED POINTS
    before, released_bits = values(released, functions)
    after, changed_bits = values(changed, functions)
    missing = sorted(set(before) ^ set(after))
    if missing:
        raise SystemExit('the two syntheses differ in their registers, macros or ports: '
                         + ' '.join(missing[:10]))
    differing = sorted(point for point in before if before[point][0] != after[point][0])
    if not differing:
        raise SystemExit('no register, macro or port input differs')

    # CONES FROM THE PATCH NETLIST
    patch_points = after
    targets = []
    for point in differing:
        if point not in patch_points:
            raise SystemExit(f'{point} is not in the patch netlist')
        _, instance, pin = patch_points[point]
        if instance is None:
            raise SystemExit(f'{point}: an output port changed, which the session does not patch')
        owner = point.rsplit('/', 1)[0]
        targets.append((owner, pin, patch.cells[instance][1][pin], instance))
    # A net of the new cones whose bits equal those of a released net that the
    # layout still has is taken from the layout, so that only what the RTL
    # change needs is added. Constants are left to the cones' own ties.
    reuse = {}
    if args.layout:
        existing = layout_nets(args.layout)
        mask = (1 << PATTERNS) - 1
        by_bits = {}
        for net in sorted(released_bits):
            bits = released_bits[net]
            if net in existing and bits not in (0, mask):
                by_bits.setdefault(bits, net)
        for net, bits in changed_bits.items():
            if bits in by_bits:
                reuse[net] = by_bits[bits]
    cells, leaves, reused = cone(patch, [net for _, _, net, _ in targets], reuse)

    def new_net(net):
        if net in reused:
            return reused[net]
        return net if net in leaves else args.prefix + net

    lines = ['# Generated by eco/release_1_1/derive_patch.py from the released and 1.1 syntheses.']
    lines.append('set ::patch_cells {')
    for instance in sorted(cells):
        cell, pins = patch.cells[instance]
        connections = ' '.join(f'{pin} {tcl_word(new_net(net))}' for pin, net in sorted(pins.items()))
        lines.append(f'  {{{tcl_word(args.prefix + instance)} {cell} {{{connections}}}}}')
    lines.append('}')
    # Each end as the layout can find it: a register's or block's pin, a port,
    # or a net that the layout keeps under its released name
    lines.append('set ::patch_leaves {')
    for net in sorted(leaves):
        kind, place = end_name(patch, net).split(' ', 1)
        if kind == 'const':
            raise SystemExit(f'{net}: a cone ends at a constant, which the session does not tie')
        instance, pin = place.rsplit('/', 1) if kind in ('register', 'block') else (place, '')
        lines.append(f'  {{{tcl_word(net)} {kind} {tcl_word(instance)} {tcl_word(pin)}}}')
    for net in sorted(set(reused.values())):
        lines.append(f'  {{{tcl_word(net)} reused {tcl_word(net)} {{}}}}')
    lines.append('}')
    lines.append('set ::patch_targets {')
    for owner, pin, net, instance in targets:
        lines.append(f'  {{{tcl_word(owner)} {pin} {tcl_word(new_net(net))} {tcl_word(instance)}}}')
    lines.append('}')
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    counts = {}
    for instance in cells:
        counts[patch.cells[instance][0]] = counts.get(patch.cells[instance][0], 0) + 1
    report = [f'points compared: {len(before)}',
              f'points changed: {len(differing)}',
              f'cone cells to add: {len(cells)}',
              f'cone ends: {len(leaves)}',
              f'nets taken from the layout: {len(set(reused.values()))}']
    report += [f'  {cell} {count}' for cell, count in sorted(counts.items())]
    report += ['changed points:'] + [f'  {point}' for point in differing]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:5 + len(counts)]))


if __name__ == '__main__':
    main()
