source flow/load.tcl
source flow/fanout.tcl

set_thread_count $thread_count
load_stage stitch ${design}_stitched
read_constraints $func_sdc
source $rc_script
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

estimate_parasitics -placement
report_worst_slack -max

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of sinks by place: halves across the longer side of the spread,
# until each group fits under the limit
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [centre [lindex $sink 0]] 0}]
  set ys [lmap sink $sinks {lindex [centre [lindex $sink 0]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap sink $sinks {list [lindex [centre [lindex $sink 0]] $axis] $sink}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double($count) * $first / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $limit] [split_sinks [lrange $sorted $cut end] $limit]]
}

proc group_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [centre [lindex $sink 0]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# register copies
# every copy takes the clock, data, scan enable and scan input of its original,
# so it holds the same value in functional and in shift mode. The scan link
# stays on the original. Sinks behind an odd number of inverters get one new
# inverter per group, and the old buffer tree is removed.
proc copy_register {inst count} {
  set block [ord::get_db_block]
  set output [output_pin $inst]
  lassign [sink_pins [$output getNet]] sinks repeaters ports
  if {$ports} {
    puts "clone: [$inst getName] drives a port through its buffers and is left as it is"
    return 0
  }
  set links [lmap sink $sinks {expr {[[[lindex $sink 0] getMTerm] getName] eq "SI" ? $sink : [continue]}}]
  set data [lmap sink $sinks {expr {[[[lindex $sink 0] getMTerm] getName] ne "SI" ? $sink : [continue]}}]
  set groups [split_sinks $data [expr {$::copy_fanout - [llength $links]}]]

  # the group nearest the original stays on it
  lassign [centre $output] own_x own_y
  set nearest 0
  set best -1
  foreach group $groups index [lsearch -all $groups *] {
    lassign [group_centre $group] x y
    set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach repeater [lsort -unique $repeaters] {
    set net [[output_pin $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach link $links {
    [lindex $link 0] connect [$output getNet]
  }

  set name [$inst getName]
  set copies 0
  foreach group $groups index [lsearch -all $groups *] {
    lassign [group_centre $group] x y
    if {$index == $nearest} {
      set net [$output getNet]
    } else {
      # a register can be copied again in a later round, under a new number
      set number 1
      while {[$block findInst "${name}_copy$number"] ne "NULL"} {
        incr number
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "${name}_copy$number"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_copy${number}_q"]
      [output_pin $copy] connect $net
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    set inverted [lmap sink $group {expr {[lindex $sink 1] ? $sink : [continue]}}]
    if {[llength $inverted]} {
      set number 1
      while {[$block findInst "${name}_inverter$number"] ne "NULL"} {
        incr number
      }
      set flip [odb::dbInst_create $block $::inverter "${name}_inverter$number"]
      set flipped [odb::dbNet_create $block "${name}_inverter${number}_y"]
      [$flip findITerm A] connect $net
      [$flip findITerm Y] connect $flipped
      lassign [group_centre $inverted] x y
      $flip setLocation $x $y
      $flip setPlacementStatus PLACED
    }
    foreach sink $group {
      [lindex $sink 0] connect [expr {[lindex $sink 1] ? $flipped : $net}]
    }
  }
  puts "clone: $name reached $count sink pins, now [llength $groups] registers"
  return $copies
}

# a register behind a clock gate is copied only where its gate opens in reset.
# A copy behind a gate that stays shut would keep a power-up value of its own
# until the first load, and the netlist would hold more state than the RTL.
proc clock_gate_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a copy's scan input adds a sink to the flop before it in the chain, which
# can take that one over the limit too, so the search runs again
set inverter [$db findMaster $copy_inverter]
set copies 0
set cloned 0
for {set round 1} {$round <= 4} {incr round} {
  set wide [wide_registers $block $copy_targets $copy_fanout]
  if {![llength $wide]} break
  foreach entry $wide {
    set register [lindex $entry 0]
    set gate [clock_gate_of $register]
    if {$gate ne "NULL" && ![regexp $copy_gated_open [$gate getName]]} {
      fail "[$register getName] is over $copy_fanout sink pins behind [$gate getName], which does not open in reset"
    }
    incr copies [copy_register {*}$entry]
  }
  incr cloned [llength $wide]
}
puts "clone: $cloned registers over $copy_fanout sink pins in [expr {$round - 1}] rounds, $copies copies added"

# buffer trees of the new nets, legal places
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

set left [wide_registers $block $copy_targets $copy_fanout]
foreach entry $left {
  puts "clone: [[lindex $entry 0] getName] still reaches [lindex $entry 1] sink pins"
}
if {[llength $left]} {
  fail "[llength $left] registers that feed the crossbar or the lanes reach over $copy_fanout sink pins"
}
check_supplies

save_stage clone ${design}_cloned
