#!/bin/bash
# the simulator's argument file for the testbench, with the checks of tag
# resolution bound in
set -euo pipefail
out=$1
mkdir -p "$(dirname "$out")"
python3 - "$out" <<'PY'
import glob
import json
import sys

design = json.load(open("design.json"))
bench = design["bench"]
lines = [f"--timescale {bench['timescale']}", f"--top {bench['top']}"]
lines += [f"-I{folder}" for folder in bench["inc"] + ["model", "rtl"]]
lines += sorted(glob.glob("tb/models/*.sv"))
lines += design["files"] + bench["files"] + ["tb/amc_trace.sv"]
with open(sys.argv[1], "w") as listing:
    listing.write("\n".join(lines) + "\n")
PY
