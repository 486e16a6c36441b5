#!/usr/bin/env python3
"""The sign-off configuration's [frozen] except list must name exactly the
fill cells that the spare-cell session took out: no more, since each entry
lets a start cell go unnoticed, and no fewer, since frozen would fail."""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        print("usage: check_except.py CONFIG.toml FILL_REMOVED.txt")
        return 2
    with open(sys.argv[1], "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except", [])
    removed = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    patterns = [name for name in listed if any(char in name for char in "*?[")]
    failures = 0
    if patterns:
        print(f"FAIL except holds patterns, not names: {', '.join(patterns[:5])}")
        failures += 1
    extra = sorted(set(listed) - set(removed))
    missing = sorted(set(removed) - set(listed))
    if len(set(listed)) != len(listed):
        print("FAIL except names a cell twice")
        failures += 1
    if extra:
        print(f"FAIL {len(extra)} except names that the session did not take out, first {', '.join(extra[:5])}")
        failures += 1
    if missing:
        print(f"FAIL {len(missing)} fill cells taken out but not in except, first {', '.join(missing[:5])}")
        failures += 1
    if failures:
        return 1
    print(f"EXCEPT PASS: {len(listed)} names, each a fill cell that the session took out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
