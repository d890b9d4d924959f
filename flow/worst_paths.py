#!/usr/bin/env python3
"""Worst setup paths of func at SS and worst hold paths at FF from a sign-off run's timing folder."""
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n")[0].split(" ")[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not end or not slack:
            sys.exit(f"worst_paths: unparsed path in {report}")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1)))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return sorted(found)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: worst_paths.py SIGNOFF_TIMING_DIR [COUNT]")
    timing = pathlib.Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    for title, report in (("setup, func, SS", timing / "func" / "SS" / "setup.rpt"),
                          ("hold, func, FF", timing / "func" / "FF" / "hold.rpt")):
        if not report.is_file():
            sys.exit(f"worst_paths: {report} is missing")
        print(f"{title}:")
        for slack, start, end in paths(report)[:count]:
            print(f"  {slack:+7.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
