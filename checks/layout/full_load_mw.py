#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", required=True, help="the idle-power check's full-load groups")
    parser.add_argument("--load-levels", required=True, help="the idle-power check's full-load levels")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    args = parser.parse_args()

    # The busiest partition's standard cells and a quarter of the SRAMs, or the whole design
    try:
        groups = json.load(open(args.load))
        levels = json.load(open(args.load_levels))
        partitions = [float(level["total"]) for name, level in levels.items() if name.startswith("u_pair")]
        if len(partitions) != 4:
            raise ValueError(f"{args.load_levels} holds {len(partitions)} partitions, not 4")
        if args.level == "partition":
            power = max(partitions) + float(groups["Macro"]["total"]) / 4
        else:
            power = float(groups["Total"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"full_load_mw.py: {error}", file=sys.stderr)
        return 1
    print(f"{power * 1e3:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
