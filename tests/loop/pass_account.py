#!/usr/bin/env python3
"""Account of the temporal unit's passes in traced testbench runs: the passes of each job and the
evaluations of the next CU that enter the pass register before the job's corner passes."""
import argparse
import pathlib
import re
import statistics
import sys

from loop_account import read_events

PASS = re.compile(r"(centre|corner|evaluation)( list=([01]))?$")


# The pass register serves the job of the CU in the builders (centre and corner passes) and the evaluations
# of the next CU's temporal names. An evaluation pass between the job's load and its first corner pass
# delays the corner, and with it CP4 and the CU's next index.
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
                if kind == "centre":
                    job["waits"] += 1
            elif kind == "centre":
                job["centre"].append(cycle)
            elif kind == "corner":
                job["corner"].append(cycle)
            elif not job["corner"]:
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
    print("passes: run  descriptor  centre_waits  centre  evaluations  corner  cp4  index  descriptor_to_index")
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
            take = max((cycle for cycle, name, _ in events if name == "desc_take" and cycle < job["load"]), default=None)
            cp4 = following(events, "cp4", job["corner"][-1])
            index = following(events, "index", cp4) if cp4 is not None else None
            if take is None or index is None:
                sys.exit(f"passes: {log}: the job loaded in cycle {job['load']} has no descriptor, CP4 or index")
            held.append((job["corner"][0] - job["centre"][-1] - 1, cp4 - job["corner"][-1], index - cp4))
            chain = [mark for mark in marks if mark[0] <= take]
            where = run + (f" ({chain[-1][2]})" if chain and chain[-1][1] == "chain_begin" else "")
            print("passes: %s  %d  %d  %s  %s  %s  %d  %d  %d" %
                  (where, take, job["waits"], ",".join(map(str, job["centre"])), ",".join(map(str, job["evaluations"])),
                   ",".join(map(str, job["corner"])), cp4, index, index - take))
        print("passes: %s: %d jobs, %d with the centre pass held, %d with an evaluation of the next CU before the corner" %
              (run, len(jobs), sum(1 for job in jobs if job["waits"]), sum(1 for job in jobs if job["evaluations"])))
    if total == 0:
        sys.exit("passes: no job with centre and corner passes in the traces")
    print("passes: %d jobs, %d with an evaluation of the next CU before the corner" % (total, len(held)))
    if not held:
        sys.exit("passes: no evaluation of a next CU entered the pass register before a job's corner")
    for column, name in ((0, "cycles between the centre and corner passes"), (1, "last corner pass to CP4"), (2, "CP4 to index")):
        values = [row[column] for row in held]
        print("passes: %s: mean %.2f, min %d, max %d" % (name, statistics.mean(values), min(values), max(values)))


if __name__ == "__main__":
    main()
