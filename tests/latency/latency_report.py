#!/usr/bin/env python3
"""Merge-index-to-first-MV latency of every CU, by kind and size, from the logs of every testbench run."""
import collections
import pathlib
import re
import sys

LIMIT = 9
LINE = re.compile(r"LATENCY kind=(affine4|affine6|temporal|zero) lists=(uni|bi) fallback=([01]) "
                  r"size=(\d+)x(\d+) cycles=(\d+) stalled=([01])$")
FIGURE = re.compile(r"FIGURE (\S+) (\S+)$")
INTERVAL = re.compile(r"INTERVAL cu8 serial=(\d+) cycles=(\d+) part=(steady|start)$")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: latency_report.py LOG_DIR RUN...")
    folder = pathlib.Path(sys.argv[1])
    runs = sys.argv[2:]
    faults = []
    by_kind = collections.defaultdict(list)
    by_size = collections.defaultdict(list)
    figures = {}
    intervals = {"steady": collections.Counter(), "start": collections.Counter()}
    stalled = 0
    empty = 0
    for run in runs:
        log = folder / f"{run}.log"
        if not log.is_file():
            faults.append(f"{log} is missing")
            continue
        count = 0
        for line in log.read_text().splitlines():
            if line.startswith("LATENCY"):
                match = LINE.match(line)
                if not match:
                    faults.append(f"{log}: unparsed line: {line}")
                    continue
                kind, lists, fallback, width, height, cycles, stall = match.groups()
                count += 1
                if stall == "1":
                    stalled += 1
                    continue
                name = "zero" if kind == "zero" else f"{kind} {lists}" + (" fallback" if fallback == "1" else "")
                by_kind[name].append(int(cycles))
                by_size[f"{width}x{height}"].append(int(cycles))
            elif line.startswith("INTERVAL") and run == "workload":
                match = INTERVAL.match(line)
                if not match:
                    faults.append(f"{log}: unparsed line: {line}")
                    continue
                intervals[match.group(3)][int(match.group(2))] += 1
            elif line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if match:
                    figures[(run, match.group(1))] = match.group(2)
        if count == 0:
            print(f"latency: the {run} run expanded no merge CU")
            empty += 1

    every = [cycles for values in by_kind.values() for cycles in values]
    print("latency: merge index handshake to first MV beat, CUs whose first beat met mv_ready high")
    print("latency: %-28s %6s %4s %4s" % ("kind", "count", "min", "max"))
    for name in sorted(by_kind):
        values = by_kind[name]
        print("latency: %-28s %6d %4d %4d" % (name, len(values), min(values), max(values)))
    print("latency: %-28s %6s %4s %4s" % ("size", "count", "min", "max"))
    for name in sorted(by_size, key=lambda size: [int(part) for part in size.split("x")]):
        values = by_size[name]
        print("latency: %-28s %6d %4d %4d" % (name, len(values), min(values), max(values)))
    print(f"latency: {len(every)} CUs over {len(runs)} runs, {stalled} more left out with mv_ready low at the first beat")
    if empty == len(runs):
        faults.append("no run expanded a merge CU")
    if not every:
        faults.append("no unstalled CU was measured")
    elif min(every) != max(every):
        faults.append(f"the latency differs between CUs: {min(every)} to {max(every)} cycles")
    if every and max(every) > LIMIT:
        faults.append(f"a CU took {max(every)} cycles, over {LIMIT}")

    for key, label in ((("workload", "cu8_interval_cycles"), "independent 8x8 interval, steady state"),
                       (("workload", "cu8_interval_picture_start_cycles"),
                        "independent 8x8 interval, with picture starts"),
                       (("workload", "dep_cu8_interval_cycles"), "dependent 8x8 interval, mean"),
                       (("workload", "dep_cu8_interval_worst_cycles"), "dependent 8x8 interval, worst")):
        if key not in figures:
            faults.append(f"FIGURE {key[1]} is missing from the {key[0]} run")
        else:
            print(f"latency: {label}: {figures[key]} cycles ({key[0]} run)")

    # the steady part has every tile written; the other part includes the waits for the first tiles
    for part, label in (("steady", "steady state"), ("start", "with picture starts")):
        counts = intervals[part]
        if not counts:
            faults.append(f"the workload run printed no INTERVAL line of the {part} part")
            continue
        spread = ", ".join(f"{cycles} cycles x{count}" for cycles, count in sorted(counts.items()))
        common = counts.most_common(1)[0]
        print(f"latency: independent 8x8 intervals, {label}: {spread}")
        print(f"latency: independent 8x8 interval, {label}, most common: {common[0]} cycles "
              f"({common[1]} of {sum(counts.values())}), longest: {max(counts)} cycles")

    for fault in faults[:20]:
        print(f"latency: FAIL {fault}")
    if len(faults) > 20:
        print(f"latency: FAIL and {len(faults) - 20} more")
    if faults:
        sys.exit(1)
    print("latency: PASS")


if __name__ == "__main__":
    main()
