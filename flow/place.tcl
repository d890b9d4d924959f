source flow/load.tcl

set_thread_count $thread_count
load_stage scan ${design}_scan
read_constraints $func_sdc
source $rc_script
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

check_constraints

set report_dir $build_dir/place
file mkdir $report_dir

# APB bridge end
# the pclk half of the bridge is held in the west strip beside the APB pins,
# so that the pclk tree and the APB port paths stay short
set block [ord::get_db_block]
set apb_low {}
set apb_high {}
foreach term [$block getBTerms] {
  if {![regexp {^(apb_|pclk$|presetn$)} [$term getName]]} continue
  set box [$term getBBox]
  lappend apb_low [$box yMin]
  lappend apb_high [$box yMax]
}
if {$apb_low eq ""} {
  fail "no APB pins found"
}
set core [$block getCoreArea]
set region_lx [$core xMin]
set region_ux [expr {[$core xMin] + [dbu $west_strip_width]}]
set region_ly [expr {max([$core yMin], [tcl::mathfunc::min {*}$apb_low] - [dbu $apb_region_reach])}]
set region_uy [expr {min([$core yMax], [tcl::mathfunc::max {*}$apb_high] + [dbu $apb_region_reach])}]
set row [dbu $row_height]
set region_ly [expr {($region_ly + $row - 1) / $row * $row}]
set region_uy [expr {$region_uy / $row * $row}]
set apb_region [odb::dbRegion_create $block apb_bridge]
$apb_region setRegionType INCLUSIVE
odb::dbBox_create $apb_region $region_lx $region_ly $region_ux $region_uy
set apb_group [odb::dbGroup_create $apb_region apb_bridge]
set apb_count 0
foreach inst [$block getInsts] {
  if {[regexp $apb_instances [$inst getName]]} {
    $apb_group addInst $inst
    incr apb_count
  }
}
if {$apb_count == 0} {
  fail "no cell of the APB bridge end matches $apb_instances"
}
puts [format "place: %d APB bridge cells held in x %.2f to %.2f, y %.2f to %.2f um" $apb_count \
  [microns $region_lx] [microns $region_ux] [microns $region_ly] [microns $region_uy]]

# global placement
set start [clock seconds]
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad
puts "time: global placement [expr {[clock seconds] - $start}] s"
save_stage place ${design}_global

# electrical repair
# scan_en is held by case analysis, under which its net keeps all its loads;
# it is freed for the repair so that it gets a buffer tree.
set start [clock seconds]
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
puts "time: repair_design [expr {[clock seconds] - $start}] s"

# detailed placement and timing repair
# the repair rebuilds no logic, so that the proof against synthesis stays quick
set start [clock seconds]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
puts "time: repair_timing and detailed placement [expr {[clock seconds] - $start}] s"

utl::redirectStringBegin
check_placement -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp -line {^\[(WARNING|ERROR) } $log]} {
  fail "check_placement finds illegal cells or macros"
}
foreach inst [srams [ord::get_db_block]] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is no longer fixed"
  }
}
check_constraints
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing at the slow corner with the constraints' derates and uncertainty
estimate_parasitics -placement
report_tns > $report_dir/${design}_tns.rpt
report_wns > $report_dir/${design}_wns.rpt
report_worst_slack -max > $report_dir/${design}_worst_slack.rpt
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/${design}_worst_path.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/${design}_setup.rpt
report_checks -path_delay min -digits 1 > $report_dir/${design}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${design}_electrical.rpt
report_design_area > $report_dir/${design}_area.rpt
report_wns
report_tns
report_design_area

save_stage place ${design}_placed
