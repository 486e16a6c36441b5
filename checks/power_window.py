#!/usr/bin/env python3
import argparse
import re
import sys

STEP_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--state", required=True, help="prefix of the run's window figures")
    args = parser.parse_args()

    figures = {}
    for line in open(args.log):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    start = figures.get(f"{args.state}_start_ns")
    end = figures.get(f"{args.state}_end_ns")
    if start is None or end is None or end <= start:
        print(f"no {args.state} window in {args.log}", file=sys.stderr)
        return 1

    # The dump's time step, from its header
    header = open(args.vcd).read(4096)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        print(f"no time scale in {args.vcd}", file=sys.stderr)
        return 1
    step_ns = int(match.group(1)) * STEP_UNITS[match.group(2)] * 1e9
    print(f"{round(start / step_ns)} {round(end / step_ns)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
