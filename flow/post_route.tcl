source flow/load.tcl

# one step a session: extract, or time and repair one corner on parasitics
# that an extract session wrote, as sign-off times the corners one at a time
set step $::env(POST_ROUTE_STEP)
set input $::env(POST_ROUTE_INPUT)
set output $::env(POST_ROUTE_OUTPUT)
set report_dir $build_dir/post_route
file mkdir $report_dir
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {$step eq "extract"} {
  read_db $input
  set start [clock seconds]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $output
  puts "post_route: extracted [file tail $input] in [expr {[clock seconds] - $start}] s"
  exit 0
}

set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $step]} {
  fail "POST_ROUTE_STEP is $step, not extract, slow or fast"
}
set corner $step
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $input
read_spef -name extracted $::env(POST_ROUTE_SPEF)

# functional mode with scan_en freed, as the repairs before routing time it,
# and shift mode
set ::clock_tree_built 1
set_mode func
define_scene func -mode func -liberty [dict get $corner_libs $corner] -spef extracted
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable]
set_mode shift
define_scene shift -mode shift -liberty [dict get $corner_libs $corner] -spef extracted
read_constraints $shift_sdc
set_mode func
source $rc_script
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

proc worst {kind} {
  set result {}
  foreach scene {func shift} {
    with_output_to_variable text {report_checks -path_delay $kind -scenes $scene -group_path_count 1 -format slack_only -digits 1}
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text]
    if {![llength $slacks]} {
      fail "no $kind slack in scene $scene"
    }
    lappend result $scene [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
  }
  return $result
}

# SRAM inputs are held to their floor over the bar by a larger hold
# uncertainty on the SRAM clock pins
proc sram_floor {extra} {
  set pins {}
  foreach inst [srams [ord::get_db_block]] {
    lappend pins [get_pins "[$inst getName]/clk"]
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $pins
}

# the target is the sign-off bar plus the difference between this timing and
# sign-off's on the same layout
if {$corner eq "fast"} {
  set kind min
  set target $post_route_hold_target
} else {
  set kind max
  set target $post_route_setup_target
}
proc sram_input_hold {} {
  set slacks {}
  foreach inst [srams [ord::get_db_block]] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        lappend slacks $slack
      }
    }
  }
  if {![llength $slacks]} {
    fail "no timed SRAM input for hold"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set repair [expr {$::env(POST_ROUTE_REPAIR) eq "1"}]
set when [expr {$repair ? "before" : "after"}]
set before [worst $kind]
set missed 0
foreach {mode slack} $before {
  if {$slack < $target} {
    set missed 1
  }
}
if {$kind eq "min"} {
  set sram [sram_input_hold]
  if {$sram < $target + $sram_hold_floor} {
    set missed 1
  }
  puts "post_route: $corner hold $when repair, worst slack by mode: $before ps, SRAM inputs $sram ps, target $target ps, SRAM inputs [expr {$target + $sram_hold_floor}] ps"
} else {
  puts "post_route: $corner setup $when repair, worst slack by mode: $before ps, target $target ps"
}
if {!$repair} {
  exit 0
}
if {!$missed} {
  puts "post_route: $corner meets the target in both modes, nothing changed"
  file copy -force $input $output
  exit 0
}

# repair, with every cell that the repair does not resize held in place
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  if {$kind eq "min"} {
    sram_floor $sram_hold_floor
    repair_timing -hold -hold_margin $target -skip_pin_swap -hold_missed_only
    sram_floor 0
  } else {
    repair_timing -setup -setup_margin $target -skip_pin_swap
  }
}
set_mode func

set added [dict create]
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    regexp {^(.*?)[0-9]*$} $name -> prefix
    dict incr added $prefix
  } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "post_route: $corner added cells by name: [expr {[dict size $added] ? $added : "none"}], $resized resized"

utl::redirectStringBegin
check_placement -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp -line {^\[(WARNING|ERROR) } $log]} {
  fail "check_placement finds illegal cells"
}

# routes of the changed nets only
set start [clock seconds]
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "post_route: $corner $rerouted nets without detailed wires after the repair"
detailed_route -output_drc $report_dir/${design}_${corner}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "post_route: $corner incremental routing [expr {[clock seconds] - $start}] s"

write_db $output
puts "post_route: $corner saved [file tail $output]"
