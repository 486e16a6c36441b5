#!/usr/bin/env python3
import argparse
import sys

from netlist import Netlist, port_directions

PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERT_CELLS = ("sg13g2_inv_",)
SCAN_FLOPS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfbbp_")


SPARE_PREFIX = "spare_"


def read_blocks(specs):
    """Chain lengths of hardened blocks, given as CELL=FILE."""
    blocks = {}
    for spec in specs:
        cell, path = spec.split("=", 1)
        lengths = {}
        for line in open(path):
            words = line.split()
            if len(words) == 4 and words[0] == "chain":
                lengths[int(words[1])] = (int(words[2]), int(words[3]))
        blocks[cell] = lengths
    return blocks


def trace(netlist, blocks, chain):
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    flops = 0
    inner_flops = 0
    inversions = 0
    seen = set()
    while net != target:
        if net in seen or (net not in netlist.drivers and net not in netlist.assigns):
            raise ValueError(f"chain {chain} breaks at net {net}")
        seen.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if cell.startswith(PASS_CELLS):
            net = pins["A"]
        elif cell.startswith(INVERT_CELLS):
            net = pins["A"]
            inversions += 1
        elif cell.startswith(SCAN_FLOPS) and pin == "Q":
            flops += 1
            net = pins["SCD"]
        elif cell in blocks and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            length, inner_inversions = blocks[cell][inner]
            inner_flops += length
            inversions += inner_inversions
            net = pins[f"scan_in[{inner}]"]
        else:
            raise ValueError(f"chain {chain} meets {cell} {name} pin {pin} at net {net}")
    return flops, inner_flops, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models with port directions")
    parser.add_argument("--block", action="append", default=[], help="CELL=LENGTHS of a hardened block")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = port_directions(args.cells)
    for path in args.block_netlist:
        directions.update(port_directions(path))
    netlist = Netlist(args.netlist, args.top)
    netlist.index_drivers(directions)
    blocks = read_blocks(args.block)

    # Every scan flop must sit on exactly one chain, except spare flops, which
    # are left off the chains with their inputs tied
    scan_flops = sum(1 for name, (cell, _) in netlist.instances.items()
                     if cell.startswith(SCAN_FLOPS) and not name.startswith(SPARE_PREFIX))
    spare_flops = sum(1 for name, (cell, _) in netlist.instances.items()
                      if cell.startswith(SCAN_FLOPS) and name.startswith(SPARE_PREFIX))
    plain_flops = [name for name, (cell, _) in netlist.instances.items()
                   if cell.startswith(("sg13g2_dfrbp", "sg13g2_dlh", "sg13g2_dll"))]

    failures = 0
    chained_flops = 0
    lines = []
    for chain in range(args.chains):
        try:
            own, inner, inversion = trace(netlist, blocks, chain)
        except ValueError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        chained_flops += own
        length = own + inner
        verdict = "ok" if 0 < length <= args.limit else "empty" if length == 0 else "over the limit"
        if verdict != "ok":
            failures += 1
        print(f"chain {chain:2d}: {length:5d} flops, {'inverted' if inversion else 'not inverted'}, {verdict}")
        lines.append(f"chain {chain} {length} {inversion}\n")

    print(f"scan flops in the netlist: {scan_flops}, on the chains: {chained_flops}, plain flops: {len(plain_flops)}, "
          f"spare flops off the chains: {spare_flops}")
    if chained_flops != scan_flops:
        print("FAIL not every scan flop is on a chain, or a spare flop is")
        failures += 1
    if plain_flops:
        print(f"FAIL flops without scan: {', '.join(plain_flops[:5])}")
        failures += 1
    with open(args.out, "w") as output:
        output.writelines(lines)
    if failures:
        print(f"SCAN CHAINS FAIL: {failures} faults")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
