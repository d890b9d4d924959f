# gatesyn tools/synth.tcl RTL_FILES..
# reads PLATFORM_DIR, SYNTH_DIR, SYNTH_SDC, SYNTH_THREADS, SYNTH_TOP and
# SYNTH_KEEP_HIERARCHY (for the count by unit) and SYNTH_INFER_GATES (for the
# bound on gating) from the environment

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first so that its units count, SRAM views last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# DFFHQx4 has no scan twin and scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# registers pair with the RTL's for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# gates inferred on register enables, for the bound on what gates in the RTL can save
if {[info exists ::env(SYNTH_INFER_GATES)] && $::env(SYNTH_INFER_GATES)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_L
}

if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}

read_rtl -top $top -unit_per_file {*}$argv
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/${top}_synth.v
write_register_record -flat $out_dir/registers.txt
