#!/usr/bin/env python3
import argparse
import re
import sys


class CheckError(Exception):
    pass


def clock_gate_cells(liberty):
    cells = set()
    name = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
            elif "clock_gating_integrated_cell" in line and name:
                cells.add(name)
    if not cells:
        raise CheckError(f"no clock-gating cell in {liberty}")
    return cells


def instance_cells(netlist):
    cells = {}
    with open(netlist) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        cell, instance = match.groups()
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[instance.replace("\\", "")] = cell
    if not cells:
        raise CheckError(f"no instance in {netlist}")
    return cells


def report_registers(report):
    registers = []
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("register"):
                continue
            fields = line.split()
            if len(fields) != 3 or "/" not in fields[2]:
                raise CheckError(f"{report}:{number}: unparsed line '{line.rstrip()}'")
            registers.append((fields[1], fields[2]))
    if not registers:
        raise CheckError(f"no register line in {report}")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        gates = clock_gate_cells(args.liberty)
        cells = instance_cells(args.netlist)
        registers = report_registers(args.report)
    except (OSError, CheckError) as error:
        print(f"CLOCK BALANCE ERROR {args.label}: {error}")
        return 2

    counted = {}
    wrong = []
    for gate, pin in registers:
        instance = pin.rsplit("/", 1)[0].replace("\\", "")
        cell = cells.get(instance)
        if cell is None:
            print(f"CLOCK BALANCE ERROR {args.label}: {instance} is not in {args.netlist}")
            return 2
        counted[gate] = counted.get(gate, 0) + 1
        if cell in gates:
            wrong.append(f"{pin} ({cell}, below {gate})")
    for line in wrong[:10]:
        print(f"MISS: clock gate sampled as a register: {line}")
    if wrong:
        print(f"CLOCK BALANCE FAIL {args.label}: {len(wrong)} of {len(registers)} sampled pins "
              f"are clock gates' inputs")
        return 1
    print(f"CLOCK BALANCE PASS {args.label}: {len(registers)} register clock pins below "
          f"{len(counted)} gates, no clock gate among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
