#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--lengths", required=True)
    args = parser.parse_args()

    lengths = {}
    for line in open(args.lengths):
        _, chain, length, inversion = line.split()
        lengths[int(chain)] = (int(length), int(inversion))
    if not lengths:
        print(f"SCAN SHIFT FAIL: no chain lengths in {args.lengths}")
        return 1

    # One line a cycle, with the output after that many edges and the next input
    outputs = []
    inputs = [None]
    done = False
    for line in open(args.log):
        words = line.split()
        if line.startswith("SHIFT DONE"):
            done = True
        elif len(words) == 6 and words[0] == "SHIFT" and words[2] == "out" and words[4] == "next":
            if int(words[1]) != len(outputs):
                print(f"SCAN SHIFT FAIL: cycle {words[1]} out of order")
                return 1
            outputs.append(words[3][::-1])
            inputs.append(words[5][::-1])
    if not done or not outputs:
        print("SCAN SHIFT FAIL: the simulation did not finish its shift")
        return 1
    width = len(outputs[0])
    if width != len(lengths):
        print(f"SCAN SHIFT FAIL: {width} scan outputs against {len(lengths)} traced chains")
        return 1

    # Unknown until the first bit arrives, then the input delayed by the length
    failures = 0
    for chain, (length, inversion) in sorted(lengths.items()):
        if length + 64 > len(outputs) - 1:
            print(f"chain {chain:2d}: the run of {len(outputs) - 1} cycles is too short for {length} flops")
            failures += 1
            continue
        early = [cycle for cycle in range(length) if outputs[cycle][chain] != "x"]
        wrong = []
        for cycle in range(length, len(outputs)):
            sent = inputs[cycle - length + 1][chain]
            expected = sent if not inversion else "01"[sent == "0"]
            if outputs[cycle][chain] != expected:
                wrong.append(cycle)
        if early or wrong:
            failures += 1
            first = (early + wrong)[0]
            print(f"chain {chain:2d}: {length} flops, {len(early)} known bits before the chain filled, "
                  f"{len(wrong)} wrong bits after, first at cycle {first}")
        else:
            print(f"chain {chain:2d}: {length} flops, {len(outputs) - length} bits out after exactly {length} cycles")
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(lengths)} chains")
        return 1
    print(f"SCAN SHIFT PASS: {len(lengths)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
