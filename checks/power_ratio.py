#!/usr/bin/env python3
import argparse
import json
import sys

# Every group of the power report but the macros and pads is standard cells.
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def cell_power(path):
    report = json.load(open(path))
    missing = [group for group in CELL_GROUPS + ("Macro", "Total") if group not in report]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)} group")
    cells = sum(report[group]["total"] for group in CELL_GROUPS)
    rest = report["Total"]["total"] - cells - report["Macro"]["total"] - report.get("Pad", {}).get("total", 0.0)
    if abs(rest) > 1e-3 * report["Total"]["total"]:
        raise ValueError(f"{path}: the groups do not add up to the total")
    return report, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--load", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load, percent")
    args = parser.parse_args()

    try:
        idle_report, idle = cell_power(args.idle)
        load_report, load = cell_power(args.load)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1
    if load <= 0.0:
        print("IDLE POWER FAIL: no standard-cell power at full load")
        return 1

    print(f"{'group':<14} {'idle mW':>10} {'load mW':>10}")
    for group in CELL_GROUPS + ("Macro",):
        print(f"{group:<14} {idle_report[group]['total'] * 1e3:10.4f} {load_report[group]['total'] * 1e3:10.4f}")
    print(f"{'cells':<14} {idle * 1e3:10.4f} {load * 1e3:10.4f}")
    ratio = 100.0 * idle / load
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"IDLE POWER {verdict}: standard cells idle {idle * 1e3:.3f} mW, full load {load * 1e3:.3f} mW, "
          f"{ratio:.1f}% against {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
