source flow/corners.tcl

set_thread_count $thread_count
load_corners cts ${design}_cts
set ::clock_tree_built 1
read_modes
set_wires
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir

# global route
# overflow stops the stage ahead of detailed routing; it is judged on the
# first route and on a new one after the repairs
proc route_globally {args} {
  utl::redirectStringBegin
  set failed [catch {global_route -verbose -allow_congestion -congestion_iterations $::route_iterations {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fail "global_route: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) / +(\d+) / +(\d+)} $log -> horizontal vertical total]} {
    fail "global_route printed no congestion table"
  }
  if {$total} {
    fail "global routing overflows by $total tracks"
  }
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# no cell pin lies over an SRAM, so the pin-access reserve is dropped there
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    foreach {layer adjustment} $macro_route_adjustments {
      set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
    }
  }
}
set start [clock seconds]
route_globally -congestion_report_file $report_dir/${design}_congestion.rpt
puts "time: global_route [expr {[clock seconds] - $start}] s"

# repair on global routes at both corners, with the scan links freed for hold
set start [clock seconds]
estimate_parasitics -global_routing
report_stage route
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
sram_hold_margin [expr {$route_sram_hold_margin - $route_hold_margin}]
repair_timing -hold -hold_margin $route_hold_margin -skip_pin_swap -hold_missed_only
sram_hold_margin 0
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental
puts "time: repair on global routes [expr {[clock seconds] - $start}] s"

# antennas
set start [clock seconds]
set violations [check_antennas -report_file $report_dir/${design}_antenna_global.rpt]
if {$violations} {
  repair_antennas -ratio_margin $route_antenna_margin
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}
puts "time: antennas [expr {[clock seconds] - $start}] s, $violations nets over the ratio"

check_supplies
route_globally -congestion_report_file $report_dir/${design}_congestion_final.rpt
estimate_parasitics -global_routing
report_stage route
save_stage route ${design}_global_routed

# detailed route
set start [clock seconds]
detailed_route -output_drc $report_dir/${design}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "time: detailed_route [expr {[clock seconds] - $start}] s"

set violations [check_antennas -report_file $report_dir/${design}_antenna.rpt]
puts "route: $violations nets over the antenna ratio after detailed routing"

save_stage route ${design}_routed
