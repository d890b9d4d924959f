#!/bin/bash
# tools/equiv.sh TOP NETLIST RTL_FILES..
# reads PLATFORM_DIR, EQUIV_DIR, EQUIV_STAGES, EQUIV_THREADS and EQUIV_WALL
# from the environment
set -euo pipefail

top=$1
netlist=$2
shift 2
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with every input one level below
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")/check
rm -rf "$work"
mkdir -p "$work/in"
ladder=$(realpath -m "$EQUIV_STAGES")/ladder.txt
for input in "$netlist" "$ladder"; do
  if [ ! -f "$input" ]; then
    echo "equivalence: $input is missing"
    exit 1
  fi
done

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
  --remove-port scan_out --findings "$work/in/rtl.findings" -o "$work/in/rtl.v" "$@"

# register names and stored polarity
python3 "$tools/equiv_prepare.py" reference "$work/in/rtl.v" "$ladder" "$work/in/rtl_paired.v"
python3 "$tools/equiv_prepare.py" netlist "$netlist" "$ladder" "$work/in/netlist_paired.v"

quoted=$(printf "'%s', " "${libs[@]}")
write_job() {
  local name=$1
  shift
  {
    echo "input_paths:"
    echo "  - ['in/rtl_$name.v', 'in/rtl.v.boxes']"
    echo "  - ['in/netlist_$name.v', 'in/rtl.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted%, }]"
    printf '%s\n' "$@"
    echo "coarse_cells: true"
    echo "fine_cells: golden"
    echo "no_guess: true"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: '$name.json'"
    echo "log_file: '$name.log'"
  } > "$work/$name.yaml"
}

# every register and clock gate paired by name
write_job paired "registers: paired" "mode: strict" "golden_x: free" "clock: ['clk', 'pclk']"

# only exit 0 is a proof; 1 is a difference and 2 an open proof or a spent
# budget, which fail as well
cd "$work"
start=$(date +%s)
status=0
/usr/bin/time -f "%e s %M kB" -o paired.time \
  timeout $((EQUIV_WALL + 60)) eqcheck --config paired.yaml > paired.out 2>&1 || status=$?
verdict=$(grep -o "Verdict: .*" paired.out | tail -n 1 || true)
peak=$(tail -n 1 paired.time | awk '{print $3}')
echo "equivalence: paired job, eqcheck exit $status after $(( $(date +%s) - start )) s, peak ${peak:-?} kB"
echo "  ${verdict:-no verdict (see $work/paired.out)}"
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (see $work)"
  exit 1
fi
echo "equivalence: proved in $work"
