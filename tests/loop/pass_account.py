#!/usr/bin/env python3
"""Account of the temporal unit's passes in traced testbench runs: the passes of each job and the
temporal evaluations that enter the pass register between the job's corner and centre passes."""
import argparse
import pathlib
import re
import statistics
import sys

from loop_account import read_events

PASS = re.compile(r"(centre|corner|evaluation)( list=([01]))?$")


# The pass register serves the job of the CU at the head (corner passes from its stamp, centre passes once
# its A1 is final) and the evaluations of temporal names. An evaluation pass between the job's corner and
# centre passes delays the centre, and with it the subblock temporal candidate and the CU's next index.
def jobs_of(events, where):
    jobs = []
    for cycle, name, rest in events:
        if name == "job_load":
            jobs.append({"load": cycle, "waits": 0, "centre": [], "evaluations": [], "corner": []})
        elif name in ("pass", "pass_wait"):
            match = PASS.match(rest)
            if not match or (name == "pass") != (match.group(2) is not None):
                sys.exit(f"passes: {where}: unparsed trace line: {cycle} {name} {rest}")
            # a job's first pass leaves two cycles after its load, so a pass in the load cycle is the last job's
            owners = [job for job in jobs[-2:] if job["load"] < cycle]
            if not owners:
                continue
            job = owners[-1]
            kind = match.group(1)
            if name == "pass_wait":
                if kind == "corner":
                    job["waits"] += 1
            elif kind == "centre":
                job["centre"].append(cycle)
            elif kind == "corner":
                job["corner"].append(cycle)
            elif job["corner"] and not job["centre"]:
                job["evaluations"].append(cycle)
    return [job for job in jobs if job["centre"] and job["corner"]]


def following(events, name, after):
    return next((cycle for cycle, kind, _ in events if kind == name and cycle > after), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    total = 0
    held = []
    print("passes: run  descriptor  corner_waits  corner  evaluations  centre  result  index  descriptor_to_index")
    for run in args.runs:
        log = pathlib.Path(args.folder) / f"{run}.log"
        if not log.is_file():
            sys.exit(f"passes: {log} is missing")
        if "BENCH PASS" not in log.read_text():
            sys.exit(f"passes: {log} has no BENCH PASS line")
        events = read_events(log)
        jobs = jobs_of(events, log)
        marks = [(cycle, name, rest.split("=")[-1]) for cycle, name, rest in events if name in ("chain_begin", "chain_end")]
        total += len(jobs)
        for job in jobs:
            if not job["evaluations"]:
                continue
            take = following(events, "desc_take", job["load"] - 1)
            result = following(events, "temporal_result", job["centre"][-1])
            index = following(events, "index", result) if result is not None else None
            if take is None or index is None:
                sys.exit(f"passes: {log}: the job loaded in cycle {job['load']} has no descriptor, result or index")
            held.append((job["centre"][0] - job["corner"][-1] - 1, result - job["centre"][-1], index - result))
            chain = [mark for mark in marks if mark[0] <= take]
            where = run + (f" ({chain[-1][2]})" if chain and chain[-1][1] == "chain_begin" else "")
            print("passes: %s  %d  %d  %s  %s  %s  %d  %d  %d" %
                  (where, take, job["waits"], ",".join(map(str, job["corner"])), ",".join(map(str, job["evaluations"])),
                   ",".join(map(str, job["centre"])), result, index, index - take))
        print("passes: %s: %d jobs, %d with a corner pass waiting for its column, %d with an evaluation before the centre" %
              (run, len(jobs), sum(1 for job in jobs if job["waits"]), sum(1 for job in jobs if job["evaluations"])))
    if total == 0:
        sys.exit("passes: no job with centre and corner passes in the traces")
    print("passes: %d jobs, %d with an evaluation before the centre" % (total, len(held)))
    if not held:
        sys.exit("passes: no evaluation entered the pass register between a job's corner and centre passes")
    for column, name in ((0, "cycles between the corner and centre passes"), (1, "last centre pass to the list's take"),
                         (2, "list's take to index")):
        values = [row[column] for row in held]
        print("passes: %s: mean %.2f, min %d, max %d" % (name, statistics.mean(values), min(values), max(values)))


if __name__ == "__main__":
    main()
