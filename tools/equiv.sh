#!/bin/bash
# tools/equiv.sh TOP NETLIST RTL_FILES..
# reads PLATFORM_DIR, EQUIV_DIR, EQUIV_STAGES, EQUIV_THREADS and EQUIV_WALL
# from the environment
set -euo pipefail

top=$1
netlist=$2
shift 2

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with every input one level below
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")/check
rm -rf "$work"
mkdir -p "$work/in"
stages=$(realpath "$EQUIV_STAGES")

# libraries as in synthesis
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=(
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  )
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# reference
# scan_out is tied low in the RTL and will carry the chains once they are
# stitched, so it is taken off both designs and scan_en is held at 0.
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" --unit-per-file --threads "$EQUIV_THREADS" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# netlist without the scan outputs
awk -v top="$top" '
  $0 ~ "^module " top " \\(" { header = 1 }
  header && /^ *scan_out,$/ { removed++; next }
  header && /\);$/ { header = 0 }
  /^ output \[[0-9]+:0\] scan_out;$/ { sub(/output/, "wire"); removed++ }
  { print }
  END { exit removed == 2 ? 0 : 1 }' "$netlist" > "$work/in/netlist.v" || {
  echo "equivalence: scan_out not found in the port list of $netlist"
  exit 1
}

# job
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<END
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
no_guess: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
END

# only exit 0 is a proof; 1 is a difference and 2 an open proof or a spent
# budget, which fail as well
cd "$work"
status=0
timeout $((EQUIV_WALL + 60)) eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved, eqcheck exit $status (see $work/eqcheck.log)"
  exit 1
fi
echo "equivalence: proved in $work"
