source flow/load.tcl

# a stage from the clock tree on is timed and repaired at both corners
proc load_corners {stage name} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$stage/$name.odb
}

# both modes at both corners, so that timing repair also covers the scan
# ports, which only the shift mode times
proc read_modes {} {
  set_mode func
  read_constraints $::func_sdc
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  read_constraints $::shift_sdc
  set_mode func
}

# hold into the SRAM inputs is repaired against a larger uncertainty than
# elsewhere, set on the SRAM clock pins in both modes while hold is repaired
proc sram_hold_margin {extra} {
  set pins {}
  foreach inst [srams [ord::get_db_block]] {
    lappend pins [get_pins "[$inst getName]/clk"]
  }
  if {![llength $pins]} {
    fail "no SRAM clock pins found for the hold margin"
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $pins
  }
  set_mode func
}

proc set_wires {} {
  source $::rc_script
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

proc report_stage {stage} {
  set dir $::build_dir/$stage
  foreach corner {slow fast shift_slow shift_fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $dir/${::design}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $dir/${::design}_hold_$corner.rpt
    puts "$stage $corner setup:"
    report_checks -path_delay max -corner $corner -format slack_only
    puts "$stage $corner hold:"
    report_checks -path_delay min -corner $corner -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${::design}_electrical.rpt
  report_design_area > $dir/${::design}_area.rpt
  report_wns
  report_tns
  report_worst_slack -min
  report_tns -min
  report_design_area
}
