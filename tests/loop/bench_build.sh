#!/bin/bash
# builds the testbench with the tag resolution checks bound in; the project's
# simulator stops on this testbench, so Verilator runs it (see tools/README.rst)
set -euo pipefail
out=$1
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module amc_tb -o bench \
  --x-initial unique --x-assign unique -Itb -Imodel -Irtl \
  tb/models/*.sv $files model/amc_model_pkg.sv tb/amc_tb_pkg.sv tb/amc_tb.sv tb/amc_trace.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j "${LOOP_THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1
