#!/usr/bin/env python3
"""Before-and-after table of two releases from their sign-off reports and routed netlists."""
import argparse
import json
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\(")


def netlist_counts(path):
    cells = buffers = hold = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name = match.groups()
            if not master.startswith("sg13g2_") or re.match(r"sg13g2_(fill|decap|antenna)", master):
                continue
            cells += 1
            if re.match(r"sg13g2_(buf|dlygate)", master):
                buffers += 1
            if name.startswith("hold"):
                hold += 1
    if cells == 0:
        sys.exit(f"release_table.py: no standard cell in {path}")
    return cells, buffers, hold


def figure(report, key):
    value = report["figures"].get(key)
    if value is None:
        sys.exit(f"release_table.py: {report['name']} has no figure {key}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--labels", nargs=2, required=True)
    parser.add_argument("--pair-reports", nargs=2, required=True)
    parser.add_argument("--top-reports", nargs=2, required=True)
    parser.add_argument("--pair-netlists", nargs=2, required=True)
    parser.add_argument("--top-netlists", nargs=2, required=True)
    parser.add_argument("--idle", nargs=2, help="idle power lines, one a release")
    parser.add_argument("--flat", nargs=2, help="flat timing lines, one a release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = {}
    for level, paths in (("partition", args.pair_reports), ("top", args.top_reports)):
        reports[level] = []
        for path in paths:
            with open(path) as file:
                reports[level].append(json.load(file))
    counts = {"partition": [netlist_counts(path) for path in args.pair_netlists],
              "top": [netlist_counts(path) for path in args.top_netlists]}

    rows = []
    for level in ("partition", "top"):
        pair = reports[level]
        for check in ("setup", "hold"):
            for mode in ("func", "shift"):
                cells = []
                for report in pair:
                    values = [figure(report, f"{check}_slack_{mode}_{corner}_ns") for _, corner in CORNERS]
                    cells.append(" / ".join(f"{value:+.3f}" for value in values))
                rows.append((f"{level.capitalize()} {check}, {mode} slow/typ/fast (ns)", *cells))
        rows.append((f"{level.capitalize()} cells / buffers / hold buffers",
                     *[f"{c:,} / {b:,} / {h:,}" for c, b, h in counts[level]]))
        rows.append((f"{level.capitalize()} standard-cell area (um2)",
                     *[f"{figure(report, 'cell_area_um2'):,.0f}" for report in pair]))
        rows.append((f"{level.capitalize()} wirelength (um)",
                     *[f"{figure(report, 'wire_length_um'):,.0f}" for report in pair]))
        rows.append((f"{level.capitalize()} clock latency / skew, slow (ns)",
                     *[f"{figure(report, 'clock_latency_ns'):.3f} / {figure(report, 'clock_skew_ns'):.3f}"
                       for report in pair]))
        rows.append((f"{level.capitalize()} power, sign-off workload (mW)",
                     *[f"{figure(report, 'power_mw'):.2f}" for report in pair]))
        rows.append((f"{level.capitalize()} static IR drop (%)",
                     *[f"{figure(report, 'ir_drop_pct'):.2f}" for report in pair]))
    if args.flat:
        rows.append(("Flat timing, worst setup / hold (ns)", *args.flat))
    if args.idle:
        rows.append(("Idle power, whole design", *args.idle))

    widths = [max(len(row[column]) for row in rows + [("Figure", *args.labels)]) for column in range(3)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(("Figure", *args.labels), widths)), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
