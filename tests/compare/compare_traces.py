#!/usr/bin/env python3
"""Compares the port traces, figures and cycle counts of bench runs made in
two simulators, run by run; exits 1 on the first run that differs, or that
is missing, failed or printed no trace."""

import argparse
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        return None, f"{path} is missing"
    ports, figures, passed = [], [], False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("PORT "):
            ports.append(line.strip())
        elif line.startswith("FIGURE ") or line.startswith("run "):
            figures.append(line.strip())
        elif line.startswith("BENCH PASS"):
            passed = True
    if not passed:
        return None, f"{path} has no BENCH PASS"
    if not ports:
        return None, f"{path} holds no port trace"
    return (ports, figures), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="folder of the first simulator's logs")
    parser.add_argument("second", help="folder of the second simulator's logs")
    parser.add_argument("runs", nargs="+", help="log names without .log")
    args = parser.parse_args()
    bad = 0
    for run in args.runs:
        first, error = read(Path(args.first) / f"{run}.log")
        if error is None:
            second, error = read(Path(args.second) / f"{run}.log")
        if error is not None:
            print(f"compare: {run}: {error}")
            bad += 1
            continue
        if first == second:
            print(f"compare: {run}: {len(first[0])} handshake cycles and {len(first[1])} figure lines equal")
            continue
        bad += 1
        for number, (one, other) in enumerate(zip(first[0] + first[1], second[0] + second[1])):
            if one != other:
                print(f"compare: {run}: line {number + 1} differs\n  {one}\n  {other}")
                break
        else:
            print(f"compare: {run}: {len(first[0])} and {len(second[0])} handshake cycles")
    print(f"compare: {len(args.runs) - bad} of {len(args.runs)} runs equal")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
