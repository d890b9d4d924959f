#!/usr/bin/env python3
"""Cycle account of the dependent loop from a traced depchain run."""
import argparse
import re
import statistics
import sys

STEPS = ("index", "sel_valid", "desc_take", "midx_ready")

# intervals of the specification's paper account, by z-order position of the naming 8x8 CU in its 16x16
# quad and by kind of the named CU's selection
PAPER = {"affine": {0: 15, 1: 18, 2: 15, 3: 18}, "temporal": {0: 19, 1: 28, 2: 19, 3: 28}}
KINDS = {"0": "affine", "1": "affine", "2": "temporal"}


def read_events(path):
    events = []
    with open(path) as log:
        for line in log:
            if not line.startswith("TRACE "):
                continue
            match = re.match(r"TRACE (\d+) (\w+)(.*)$", line.rstrip("\n"))
            if not match:
                sys.exit(f"loop: unparsed trace line: {line.strip()}")
            events.append((int(match.group(1)), match.group(2), match.group(3).strip()))
    return events


def chain_span(events, name):
    begins = [cycle for cycle, kind, rest in events if kind == "chain_begin" and rest == f"name={name}"]
    ends = [cycle for cycle, kind, rest in events if kind == "chain_end" and rest == f"name={name}"]
    if len(begins) != 1 or len(ends) != 1 or ends[0] <= begins[0]:
        sys.exit(f"loop: chain {name} not found in the trace ({len(begins)} begin and {len(ends)} end marks)")
    return begins[0], ends[0]


# One row per index whose selection was followed by the next CU's descriptor before the next index. In a
# chain with CUs that name nothing, a later descriptor can pass before that index, so the first one after
# the selection is taken there.
def account(events, indices, first_take):
    rows = []
    for first, second in zip(indices, indices[1:]):
        span = [(cycle, name) for cycle, name, _ in events if first <= cycle < second]
        selection = next((cycle for cycle, name in span if name == "sel_valid"), None)
        takes = [cycle for cycle, name in span if name == "desc_take" and selection is not None and cycle >= selection]
        if selection is None or not takes:
            continue
        take = takes[0] if first_take else takes[-1]
        fields = sum(1 for cycle, name in span if name in ("nbr_eval", "nbr_tev") and cycle >= selection)
        # temporal evaluations that the naming CU's own job waited behind: list 0 evaluation passes issued
        # after its job was loaded at the stamp and before its last centre pass
        loads = [cycle for cycle, name, _ in events if name == "job_load" and cycle <= take]
        centres = [cycle for cycle, name, rest in events if name == "pass" and rest == "centre list=0" and
                   (loads and loads[-1] < cycle <= take + 2)]
        held = 0
        if loads and centres:
            held = sum(1 for cycle, name, rest in events if name == "pass" and rest == "evaluation list=0" and
                       loads[-1] < cycle < centres[-1])
        arrivals = [rest for cycle, name, rest in events if name == "nbr_arrive" and cycle <= take]
        kinds = [rest for cycle, name, rest in events if name == "sel_valid" and cycle == selection]
        where = re.match(r"x=(\d+) y=(\d+)", arrivals[-1]) if arrivals else None
        kind = re.search(r"kind=(\d+)", kinds[0]) if kinds else None
        if where is None or kind is None or kind.group(1) not in KINDS:
            sys.exit(f"loop: no position or selection kind for the interval from cycle {first}")
        position = ((int(where.group(1)) >> 3) & 1) + 2 * ((int(where.group(2)) >> 3) & 1)
        rows.append((second - first, selection - first, take - selection, second - take, fields, held, position,
                     KINDS[kind.group(1)]))
    return rows


def positions(rows):
    print("loop: position  selection  count  measured  paper")
    for kind in ("affine", "temporal"):
        for position in range(4):
            intervals = [row[0] for row in rows if row[6] == position and row[7] == kind]
            if intervals:
                print("loop: P%d        %-9s  %5d  %8.2f  %5d" % (position, kind, len(intervals),
                                                                statistics.mean(intervals), PAPER[kind][position]))


def summary(values):
    return "mean %.2f, min %d, max %d" % (statistics.mean(values), min(values), max(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("first_indices", nargs="?", type=int)
    parser.add_argument("--chain", help="account only the indices between the chain's begin and end marks")
    args = parser.parse_args()
    events = read_events(args.trace)
    indices = [cycle for cycle, name, _ in events if name == "index"]
    if args.chain:
        begin, end = chain_span(events, args.chain)
        indices = [cycle for cycle in indices if begin <= cycle <= end]
    if args.first_indices is not None:
        indices = indices[:args.first_indices]
    if len(indices) < 2:
        sys.exit("loop: fewer than two index handshakes in the trace")

    rows = account(events, indices, bool(args.chain))
    if not rows:
        sys.exit("loop: no index was followed by a descriptor after its selection")

    if not args.chain:
        print("loop: interval  to_selection  resolution  descriptor_to_index  fields_after_selection  position  named")
        for row in rows:
            print("loop: %8d  %12d  %10d  %19d  %22d  %8s  %s" % (row[:5] + ("P%d" % row[6], row[7])))
        positions(rows)
        intervals = [row[0] for row in rows]
        print("loop: %d dependent indices, interval mean %.2f, worst %d, best %d cycles" %
              (len(rows), statistics.mean(intervals), max(intervals), min(intervals)))
        for column, name in ((1, "index to selection"), (2, "selection to descriptor"), (3, "descriptor to next index")):
            print("loop: %s: %s" % (name, summary([row[column] for row in rows])))
        return

    # temporal names evaluated while the naming CU's own job waits in the temporal unit
    print("loop: chain %s, cycles %d to %d, %d indices" % (args.chain, begin, end, len(indices)))
    print("loop: interval  to_selection  resolution  descriptor_to_index  fields_after_selection  held_evaluations")
    for row in rows:
        print("loop: %8d  %12d  %10d  %19d  %22d  %16d" % row[:6])
    held = [row for row in rows if row[5] > 0]
    if not held:
        sys.exit(f"loop: chain {args.chain}: no temporal name was evaluated while the naming CU's job waited")
    print("loop: chain %s, %d dependent indices, descriptor to next index: %s" %
          (args.chain, len(rows), summary([row[3] for row in rows])))
    print("loop: chain %s, %d indices with temporal names evaluated ahead of the job, descriptor to next index: %s" %
          (args.chain, len(held), summary([row[3] for row in held])))


if __name__ == "__main__":
    main()
