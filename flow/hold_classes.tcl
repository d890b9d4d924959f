source flow/load.tcl

set stage_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "cts/${design}_cts"}]
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "placement"}]
set out_dir [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "$build_dir/hold_classes"}]
set before [expr {[info exists ::env(HOLD_BEFORE)] && $::env(HOLD_BEFORE)}]
set power [expr {[info exists ::env(HOLD_POWER)] && $::env(HOLD_POWER)}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $thread_count}]
file mkdir $out_dir
set_thread_count $threads

# fast corner only, one session a corner as at sign-off
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners fast
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/$stage_db.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
set_mode shift
define_scene shift_fast -mode shift -liberty $fast_libs
read_constraints $shift_sdc
set_mode func
unset_case_analysis [get_ports $scan_enable]
set scenes {fast shift_fast}

proc set_estimates {} {
  source $::rc_script
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# parasitics
set start [clock seconds]
switch -glob -- $parasitics {
  placement {
    set_estimates
    estimate_parasitics -placement
  }
  global_routing {
    set_estimates
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose -allow_congestion -congestion_iterations $route_iterations
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    fail "HOLD_PARASITICS is $parasitics, not placement, global_routing or a SPEF file"
  }
}
puts "hold_classes: $stage_db timed with $parasitics parasitics in [expr {[clock seconds] - $start}] s"

# gate groups
# a register clock pin is walked up through clock buffers and inverters to the
# first clock gate output; a walk that ends at a port is the free tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc gate_group {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    set name [$net getName]
    if {[info exists ::group_of_net($name)]} {
      return $::group_of_net($name)
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set ::group_of_net($name) [$inst getName]
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "other:$master"
    }
    set net [[$inst findITerm A] getNet]
    incr seen
  }
  return unresolved
}

set file [open $out_dir/groups.tsv w]
puts $file "instance\tmaster\tgroup"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  if {[string match ICG* [$master getName]]} continue
  set clock_pin NULL
  foreach pin {CLK clk} {
    set clock_pin [$inst findITerm $pin]
    if {$clock_pin ne "NULL"} break
  }
  set group unclocked
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set group [gate_group [$clock_pin getNet]]
  }
  puts $file [string map {\\ {}} "[$inst getName]\t[$master getName]\t$group"]
}
close $file

# path end rows
proc pin_row {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list $name port - - -]
  }
  set cell [get_cells -of_objects $pin]
  return [list $name pin [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

# the launch clock pin follows the startpoint in the path's pins, which run
# from the endpoint back to the clock source. A port is launched at its input
# delay's reference pin, which is its own arrival with a zero minimum delay.
proc launch_arrival {end start} {
  if {[get_property $start is_port]} {
    return [format %.2f [get_property [lindex [get_property $end points] 0] arrival]]
  }
  set pins [[$end path] pins]
  set index [lsearch -exact $pins $start]
  if {$index < 0 || $index + 1 >= [llength $pins]} {
    return -
  }
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {![get_property $clock_pin is_register_clock]} {
    return -
  }
  return [format %.2f [get_property $clock_pin arrival_min_rise]]
}

proc end_row {scene end} {
  set start [get_property $end startpoint]
  return [concat $scene [pin_row $start] [pin_row [get_property $end endpoint]] \
    [format %.2f [get_property $end slack]] \
    [launch_arrival $end $start] \
    [format %.2f [expr {[$end target_clk_delay] * 1e12}]] \
    [format %.2f [expr {[$end crpr] * 1e12}]]]
}

set path_header "scene\tstart\tstart_kind\tstart_inst\tstart_master\tstart_pin\tend\tend_kind\tend_inst\tend_master\tend_pin\tslack\tlaunch\tcapture\tcrpr"

proc write_endpoints {path} {
  set file [open $path w]
  puts $file $::path_header
  foreach scene $::scenes {
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene]
    if {![llength $ends]} {
      fail "no hold paths in $scene"
    }
    foreach end $ends {
      puts $file [join [end_row $scene $end] \t]
    }
    puts "hold_classes: $scene: [llength $ends] endpoints timed for hold"
  }
  close $file
}

# worst hold path through every hold buffer
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend holds $inst
  }
}
puts "hold_classes: [llength $holds] hold buffers in $stage_db"

set start [clock seconds]
set file [open $out_dir/buffers.tsv w]
puts $file "buffer\tmaster\tarea\t$path_header"
foreach inst $holds {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set found 0
  foreach scene $scenes {
    set end [find_timing_paths -path_delay min -through $output -scenes $scene]
    if {![llength $end]} continue
    puts $file [join [concat [$inst getName] [$master getName] [format %.4f $area] [end_row $scene [lindex $end 0]]] \t]
    set found 1
  }
  # no timed hold path: the driver and first load name what it serves
  if {!$found} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    set from [expr {$driver eq "NULL" ? "port" : "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"}]
    set output [[$inst findITerm Y] getNet]
    set to nothing
    foreach term [$output getBTerms] {
      set to "port [$term getName]"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set to "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    puts $file [join [list [$inst getName] [$master getName] [format %.4f $area] none $from - - - - $to - - - - - - - -] \t]
  }
}
close $file
puts "hold_classes: paths through the hold buffers in [expr {[clock seconds] - $start}] s"

write_endpoints $out_dir/endpoints.tsv

# power under one default activity, with no workload
if {$power} {
  set_power_activity -global -activity 0.1 -duty 0.5
  set_power_activity -input -activity 0.1 -duty 0.5
  report_power -scene fast -format json > $out_dir/power_total.json
  set cells [get_cells [lmap inst $holds {$inst getName}]]
  report_power -scene fast -instances $cells -digits 6 > $out_dir/power_buffers.rpt
}

# before repair
# every hold buffer is taken out in memory and the design is timed again on
# placement estimates, which is the timing that the repair itself saw
if {$before} {
  set start [clock seconds]
  remove_buffers [get_cells [lmap inst $holds {$inst getName}]]

  # the resizer keeps buffers next to ports and port buffers, so those are
  # joined out here, keeping whichever of the two nets carries the port
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] == 0} {
      set kept $input
      set dropped $output
    } elseif {[llength [$input getBTerms]] == 0} {
      set kept $output
      set dropped $input
    } else {
      incr left
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm [$dropped getITerms] {
      set neighbour [$iterm getInst]
      set fixed [$neighbour isDoNotTouch]
      $neighbour setDoNotTouch 0
      $iterm disconnect
      $iterm connect $kept
      $neighbour setDoNotTouch $fixed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $dropped
    incr joined
  }
  puts "hold_classes: $joined hold buffers on port nets joined out"
  if {$left} {
    fail "$left hold buffers are left after remove_buffers"
  }
  set_estimates
  estimate_parasitics -placement
  puts "hold_classes: [llength $holds] hold buffers removed in [expr {[clock seconds] - $start}] s"
  write_endpoints $out_dir/before.tsv
}

puts "hold_classes: done"
