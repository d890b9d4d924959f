import re
import sys

WHOLE = 40
HEAD = 12
TAIL = 10
PORT_ROW = re.compile(r"^views: \S+\s+(setup|hold|clock_to_output_\w+|clock_tree_\w+)\s")

for path in sys.argv[1:]:
    with open(path) as report:
        lines = report.read().splitlines()
    print(f"{path} ({len(lines)} lines):")
    if path.endswith("check.log"):
        # the read-back rows only where a figure differs
        keep = [line for line in lines if not PORT_ROW.match(line) or "DIFFERS" in line or "MISSING" in line]
    elif len(lines) <= WHOLE:
        keep = lines
    else:
        keep = lines[:HEAD] + ["..."] + lines[-TAIL:]
    for line in keep:
        print("    " + line)
    print()
