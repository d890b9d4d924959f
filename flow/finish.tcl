source flow/corners.tcl
source flow/fanout.tcl

set_thread_count $thread_count
load_corners post_route ${design}_post_route
set ::clock_tree_built 1
read_modes
set_wires
set block [ord::get_db_block]
set report_dir $build_dir/finish
file mkdir $report_dir
set faults {}

# fill every gap in the rows, so that each n-well reaches a tap
filler_placement $fill_cells
global_connect
check_supplies

utl::redirectStringBegin
check_placement -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp -line {^\[(WARNING|ERROR) } $log]} {
  lappend faults "check_placement finds illegal cells"
}

# routing rules and antennas on the filled layout
set start [clock seconds]
drt::check_drc -output_file $report_dir/${design}_drc.rpt
set file [open $report_dir/${design}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "finish: $markers routing rule violations, [expr {[clock seconds] - $start}] s"
if {$markers} {
  lappend faults "$markers routing rule violations"
}
set antennas [check_antennas -report_file $report_dir/${design}_antenna.rpt]
puts "finish: $antennas nets over the antenna ratio"
if {$antennas} {
  lappend faults "$antennas nets over the antenna ratio"
}

# no register that feeds the crossbar or the lanes reaches more than the
# limit of sink pins through its buffers
set wide [wide_registers $block $copy_targets $copy_fanout]
foreach entry $wide {
  puts "finish: [[lindex $entry 0] getName] reaches [lindex $entry 1] sink pins"
}
puts "finish: [llength $wide] registers that feed the crossbar or the lanes reach over $copy_fanout sink pins"
if {[llength $wide]} {
  lappend faults "[llength $wide] registers over $copy_fanout sink pins"
}

# database, DEF and netlist before extraction, which drops the router's patches
save_stage finish ${design}_final
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $report_dir/${design}_final.v

# parasitics and timing at both corners
set start [clock seconds]
extract_parasitics -ext_model_file $extraction_rules
write_spef $report_dir/${design}_final.spef
read_spef $report_dir/${design}_final.spef
puts "finish: extraction [expr {[clock seconds] - $start}] s"
report_clock_latency
report_clock_skew
report_stage finish

if {[llength $faults]} {
  fail [join $faults ", "]
}
