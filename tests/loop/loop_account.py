#!/usr/bin/env python3
"""Cycle account of the dependent loop from a traced depchain run."""
import re
import statistics
import sys

STEPS = ("index", "sel_valid", "desc_take", "midx_ready")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: loop_account.py TRACE_LOG [FIRST_INDICES]")
    limit = int(sys.argv[2]) if len(sys.argv) == 3 else None
    events = []
    with open(sys.argv[1]) as log:
        for line in log:
            if not line.startswith("TRACE "):
                continue
            match = re.match(r"TRACE (\d+) (\w+)(.*)$", line.rstrip("\n"))
            if not match:
                sys.exit(f"loop: unparsed trace line: {line.strip()}")
            events.append((int(match.group(1)), match.group(2), match.group(3).strip()))
    indices = [cycle for cycle, name, _ in events if name == "index"]
    if limit is not None:
        indices = indices[:limit]
    if len(indices) < 2:
        sys.exit("loop: fewer than two index handshakes in the trace")

    rows = []
    for first, second in zip(indices, indices[1:]):
        span = [(cycle, name) for cycle, name, _ in events if first <= cycle < second]
        selection = next((cycle for cycle, name in span if name == "sel_valid"), None)
        takes = [cycle for cycle, name in span if name == "desc_take" and selection is not None and cycle >= selection]
        if selection is None or not takes:
            continue
        take = takes[-1]
        fields = sum(1 for cycle, name in span if name in ("nbr_eval", "nbr_tev") and cycle >= selection)
        rows.append((second - first, selection - first, take - selection, second - take, fields))
    if not rows:
        sys.exit("loop: no index was followed by a descriptor after its selection")

    print("loop: interval  to_selection  resolution  descriptor_to_index  fields_after_selection")
    for row in rows:
        print("loop: %8d  %12d  %10d  %19d  %22d" % row)
    intervals = [row[0] for row in rows]
    print("loop: %d dependent indices, interval mean %.2f, worst %d, best %d cycles" %
          (len(rows), statistics.mean(intervals), max(intervals), min(intervals)))
    for column, name in ((1, "index to selection"), (2, "selection to descriptor"), (3, "descriptor to next index")):
        values = [row[column] for row in rows]
        print("loop: %s: mean %.2f, min %d, max %d" % (name, statistics.mean(values), min(values), max(values)))


if __name__ == "__main__":
    main()
