#!/bin/bash
# tools/scan_shift.sh NETLIST CHAINS
# reads PLATFORM_DIR, SCAN_DIR and SCAN_THREADS from the environment
set -euo pipefail

netlist=$(realpath "$1")
chains=$(realpath "$2")
here=$(realpath "$(dirname "$0")/..")
mkdir -p "$SCAN_DIR"
work=$(realpath "$SCAN_DIR")

# cell models from the libraries of synthesis
lib_dir=$PLATFORM_DIR/lib/NLDM
lib_options=()
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    lib_options+=(--lib "$lib_dir/asap7sc7p5t_$group")
  done
done
gatesyn models "${lib_options[@]}" -o "$work/cells.v" > "$work/models.log" 2>&1 || {
  tail -n 20 "$work/models.log"
  echo "scan: no cell models (see $work/models.log)"
  exit 1
}

# gatesyn writes no model for a clock gate, so every gate that the netlist
# uses is given the project's ICGx1 model under its own name
icg_model=$here/tb/models/ICGx1_ASAP7_75t_L.sv
: > "$work/clock_gates.sv"
for cell in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_S?L ' "$netlist" | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_L\b/$cell/" "$icg_model" >> "$work/clock_gates.sv"
done

# every cell of the netlist needs a model
grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +\\?[A-Za-z_]' "$netlist" | awk '{print $1}' | sort -u \
  | grep -vxE 'module|input|output|inout|wire|assign' > "$work/cells_used.txt"
grep -hoE '^module +[A-Za-z0-9_]+' "$work/cells.v" "$work/clock_gates.sv" "$here"/tb/models/fakeram_*.sv \
  | awk '{print $2}' | sort -u > "$work/cells_modelled.txt"
missing=$(comm -23 "$work/cells_used.txt" "$work/cells_modelled.txt")
if [ -n "$missing" ]; then
  echo "scan: no model for" $missing
  exit 1
fi

# shift
cd "$work"
status=0
timeout 1800 poppy sim --top amc_scan_tb --timescale 1ns/1ps --threads "$SCAN_THREADS" --build-threads "$SCAN_THREADS" \
  --cache "$work/cache" +chains="$chains" \
  "$work/cells.v" "$work/clock_gates.sv" "$here"/tb/models/fakeram_256x128.sv "$here"/tb/models/fakeram_256x64.sv \
  "$netlist" "$here/tests/scan/amc_scan_tb.sv" > "$work/sim.log" 2>&1 || status=$?
grep "^scan:" "$work/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^scan: PASS" "$work/sim.log"; then
  grep -v "^scan:" "$work/sim.log" | tail -n 20 || true
  echo "scan: shift failed, simulator exit $status (see $work/sim.log)"
  exit 1
fi
