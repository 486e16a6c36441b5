#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import time


# Memory in use is MemTotal less MemAvailable. An empty CSV or an unparsed
# row is an error, so that no summary is printed from nothing.
def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0])
    return values["MemTotal"], values["MemAvailable"]


def sample():
    with open("/proc/loadavg") as handle:
        fields = handle.read().split()
    total, available = meminfo()
    return {
        "time": time.strftime("%Y-%m-%d %H:%M:%S"),
        "load1": fields[0],
        "processes": fields[3].split("/")[1],
        "used_gb": "%.2f" % ((total - available) / 1048576.0),
        "total_gb": "%.2f" % (total / 1048576.0),
    }


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def watch(args):
    fields = ["time", "load1", "processes", "used_gb", "total_gb"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        while alive(args.pid):
            writer.writerow(sample())
            handle.flush()
            time.sleep(args.interval)
    return 0


def summary(args):
    rows = []
    with open(args.csv, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                rows.append((row["time"], float(row["load1"]), float(row["used_gb"]), float(row["total_gb"])))
            except (KeyError, TypeError, ValueError):
                print("machine_load.py: line %d of %s does not parse" % (number, args.csv), file=sys.stderr)
                return 1
    if not rows:
        print("machine_load.py: %s holds no sample" % args.csv, file=sys.stderr)
        return 1
    load = max(rows, key=lambda row: row[1])
    memory = max(rows, key=lambda row: row[2])
    print("MACHINE LOAD %d samples from %s to %s: peak load %.1f at %s on %d cores; peak memory in use %.1f of %.1f GB at %s"
          % (len(rows), rows[0][0], rows[-1][0], load[1], load[0], os.cpu_count(), memory[2], memory[3], memory[0]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Load average and memory in use during a long run")
    commands = parser.add_subparsers(dest="command", required=True)
    watcher = commands.add_parser("watch")
    watcher.add_argument("--pid", type=int, required=True)
    watcher.add_argument("--csv", required=True)
    watcher.add_argument("--interval", type=float, default=15.0)
    reader = commands.add_parser("summary")
    reader.add_argument("--csv", required=True)
    args = parser.parse_args()
    return watch(args) if args.command == "watch" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
