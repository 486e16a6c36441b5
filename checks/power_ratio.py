#!/usr/bin/env python3
import argparse
import json
import sys

# Every group of the power report but the macros and pads is standard cells.
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

# Largest gap, as a share of the design's standard cells, between the levels' sum and the groups' sum
SPLIT_TOLERANCE = 1e-3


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


# Standard-cell power of each level, which must add up to the design's.
def level_power(path, cells):
    levels = {name: float(level["total"]) for name, level in json.load(open(path)).items()}
    if not levels:
        raise ValueError(f"{path} has no level")
    if abs(sum(levels.values()) - cells) > SPLIT_TOLERANCE * cells:
        raise ValueError(f"{path}: the levels add up to {sum(levels.values()) * 1e3:.3f} mW, "
                         f"the design's standard cells to {cells * 1e3:.3f} mW")
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--load", required=True)
    parser.add_argument("--idle-levels", required=True)
    parser.add_argument("--load-levels", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load, percent")
    parser.add_argument("--load-max-mw", type=float, help="largest standard-cell power at full load")
    parser.add_argument("--idle-max-mw", type=float, help="largest standard-cell power at idle")
    args = parser.parse_args()

    try:
        idle_report, idle = cell_power(args.idle)
        load_report, load = cell_power(args.load)
        if load <= 0.0:
            raise ValueError("no standard-cell power at full load")
        idle_levels = level_power(args.idle_levels, idle)
        load_levels = level_power(args.load_levels, load)
        if list(idle_levels) != list(load_levels):
            raise ValueError(f"the idle levels ({', '.join(idle_levels)}) are not the load levels "
                             f"({', '.join(load_levels)})")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1

    # GROUPS
    print(f"{'group':<14} {'idle mW':>10} {'load mW':>10}")
    for group in CELL_GROUPS + ("Macro",):
        print(f"{group:<14} {idle_report[group]['total'] * 1e3:10.4f} {load_report[group]['total'] * 1e3:10.4f}")
    print(f"{'cells':<14} {idle * 1e3:10.4f} {load * 1e3:10.4f}")
    print()

    # LEVELS
    # Each level's share of the design's idle and full-load power, and its own ratio
    print(f"{'level':<14} {'idle mW':>10} {'idle %':>8} {'load mW':>10} {'load %':>8} {'ratio %':>8}")
    for name in idle_levels:
        level_idle, level_load = idle_levels[name], load_levels[name]
        own_ratio = f"{100.0 * level_idle / level_load:8.1f}" if level_load > 0.0 else f"{'-':>8}"
        print(f"{name:<14} {level_idle * 1e3:10.4f} {100.0 * level_idle / idle:8.1f} "
              f"{level_load * 1e3:10.4f} {100.0 * level_load / load:8.1f} {own_ratio}")
    print()

    # BOUNDS
    ratio = 100.0 * idle / load
    passed = ratio <= args.limit
    bounds = ""
    for name, power, bound in (("full load", load, args.load_max_mw), ("idle", idle, args.idle_max_mw)):
        if bound is not None:
            within = power * 1e3 <= bound
            passed = passed and within
            bounds += f", {name} {'within' if within else 'over'} {bound:.2f} mW"
    verdict = "PASS" if passed else "FAIL"
    print(f"IDLE POWER {verdict}: standard cells idle {idle * 1e3:.3f} mW, full load {load * 1e3:.3f} mW, "
          f"{ratio:.1f}% against {args.limit:.0f}%{bounds}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
