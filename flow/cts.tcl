source flow/corners.tcl

set_thread_count $thread_count
load_corners clone ${design}_cloned
read_constraints $func_sdc
set_wires
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/cts
file mkdir $report_dir

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_at {inst x y} {
  set row [dbu $::row_height]
  set site [dbu $::site_width]
  $inst setLocation [expr {[dbu $x] / $site * $site}] [expr {[dbu $y] / $row * $row}]
  $inst setPlacementStatus PLACED
}

# clock gates
# an SRAM's gate is taken off the tree while it is built and joined to it
# afterwards. The macro clock pin lands about 60 ps behind its gate at SS, so a
# gate on a leaf net clocks the macro about 70 ps after the flops, and every
# SRAM input pays that as hold delay. The gate is upsized for the macro's pin.
set sram_gate_master [$db findMaster $sram_gate_cell]
set clock_net [[$block findBTerm clk] getNet]
set sram_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set feeds_sram 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set feeds_sram 1
    }
  }
  if {$feeds_sram} {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      fail "[$inst getName] gates an SRAM clock but is not on clk"
    }
    [$inst findITerm CLK] disconnect
    $inst swapMaster $sram_gate_master
    lappend sram_gates $inst
  } else {
    lappend gated_nets $gated
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates off the tree, [llength $gated_nets] register clock gates"

# register clock gates at the centroid of their flops, so that the tree
# behind each gate is short and the gate's own branch is balanced against the
# free flops around it
set moved 0
set travel 0.0
foreach gated $gated_nets {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  set gate [[driver_of $gated] getInst]
  lassign [$gate getLocation] old_x old_y
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  place_at $gate [microns $x] [microns $y]
  set travel [expr {$travel + abs($x - $old_x) + abs($y - $old_y)}]
  incr moved
}
if {$moved} {
  puts [format "cts: %d register clock gates placed at the centroid of their flops, %.1f um moved on average" \
    $moved [microns [expr {$travel / $moved}]]]
}

# registers of the core clock, to find the leaf nets after the tree
set core_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend core_sinks [$iterm getInst]
  }
}

# core clock trunk
# buffers at the pin's height along the band above the CPMV banks, from the
# west pin to the centre of the core, where the tree is balanced from; the
# last one drives every sink of clk.
set pin_y [microns [expr {([[[$block findBTerm clk] getBBox] yMin] + [[[$block findBTerm clk] getBBox] yMax]) / 2}]]
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set trunk_master [$db findMaster $trunk_buffer]
set trunk_start [expr {[microns [$core xMin]] + 1.0}]
set stops [expr {int(ceil(($centre_x - $trunk_start) / $trunk_pitch))}]
set trunk_net [odb::dbNet_create $block clk_trunk_tap]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
set feed $clock_net
set trunk {}
for {set stop 0} {$stop <= $stops} {incr stop} {
  set x [expr {$stop == $stops ? $centre_x : $trunk_start + $stop * $trunk_pitch}]
  set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_buffer_$stop"]
  set out [expr {$stop == $stops ? $trunk_net : [odb::dbNet_create $block "clk_trunk_[expr {$stop + 1}]"]}]
  if {$stop != $stops} {
    $out setSigType CLOCK
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  place_at $buffer $x $pin_y
  lappend trunk $buffer
  set feed $out
}
$trunk_net setSigType CLOCK
global_connect
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_cells [$buffer getName]]
}
puts [format "cts: clk trunk of %d buffers from the west pin at y = %.2f um to x = %.2f um" [llength $trunk] $pin_y $centre_x]

# trees from the clock pins; the builder keeps the trunk and balances the
# branches behind the register clock gates against the rest
set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
puts "time: clock_tree_synthesis [expr {[clock seconds] - $start}] s"

# SRAM clock taps
# each SRAM gate joins the tree net whose arrival puts the macro clock pin at
# sram_clock_offset from the flop mean at SS. The delay behind the gate is
# measured with the gate on its nearest leaf net first, and the choice is
# corrected once by what the second timing shows.
set_propagated_clock [get_clocks clk]
set leaves {}
set tree_nets {}
foreach inst $core_sinks {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      dict set leaves [$net getName] [list $net [$driver getInst]]
    }
  }
}

# nets of the free tree, from the clock pin through buffers, never behind a gate
set repeaters [concat $clock_buffers $clock_root_buffer $trunk_buffer]
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $repeaters} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ![dict exists $tree_nets [$out getName]]} {
      dict set tree_nets [$out getName] [list $out $inst]
      lappend pending $out
    }
  }
}
puts "cts: [dict size $tree_nets] nets in the free tree of clk"

proc nearest {entries x y} {
  set best -1
  foreach {name entry} $entries {
    lassign [[lindex $entry 1] getLocation] entry_x entry_y
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set chosen [lindex $entry 0]
    }
  }
  return $chosen
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc flop_mean {} {
  set sum 0.0
  set count 0
  foreach inst $::core_sinks {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [late_arrival [get_pins "[$inst getName]/CLK"]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc macro_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  fail "[$gate getName] drives no SRAM"
}

foreach gate $sram_gates {
  lassign [$gate getLocation] gate_x gate_y
  [$gate findITerm CLK] connect [nearest $leaves $gate_x $gate_y]
}
estimate_parasitics -placement
set mean [flop_mean]
set target [expr {$mean + $sram_clock_offset}]
set shift [dict create]
foreach gate $sram_gates {
  dict set shift [$gate getName] 0.0
}
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach gate $sram_gates {
    set pin [macro_clock_pin $gate]
    set behind [expr {[late_arrival $pin] - [late_arrival [get_pins "[$gate getName]/CLK"]]}]
    set wanted [expr {$target - $behind - [dict get $shift [$gate getName]]}]

    # tree nets whose driver output is within reach of the wanted arrival,
    # the nearest of them
    lassign [$gate getLocation] gate_x gate_y
    set candidates {}
    set closest {}
    set closest_miss -1
    foreach {name entry} $tree_nets {
      set driver_pin [get_pins "[[lindex $entry 1] getName]/Y"]
      set miss [expr {abs([late_arrival $driver_pin] - $wanted)}]
      if {$miss <= $sram_tap_tolerance} {
        lappend candidates $name $entry
      }
      if {$closest_miss < 0 || $miss < $closest_miss} {
        set closest_miss $miss
        set closest [list $name $entry]
      }
    }
    if {![llength $candidates]} {
      set candidates $closest
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [nearest $candidates $gate_x $gate_y]
  }
  estimate_parasitics -placement
  foreach gate $sram_gates {
    set pin [macro_clock_pin $gate]
    set error [expr {[late_arrival $pin] - $target}]
    dict set shift [$gate getName] [expr {[dict get $shift [$gate getName]] + $error}]
    puts [format "cts: pass %d, %s on %s, macro clock %.1f ps against the target %.1f ps (flop mean %.1f ps)" \
      $pass [$gate getName] [[[$gate findITerm CLK] getNet] getName] [late_arrival $pin] $target $mean]
  }
}

# constraints with the tree, then repair at both corners
# scan_en is freed for the repair so that the scan links get hold buffers too.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_stage cts

set start [clock seconds]
unset_case_analysis [get_ports $scan_enable]
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
sram_hold_margin [expr {$cts_sram_hold_margin - $cts_hold_margin}]
repair_timing -hold -hold_margin $cts_hold_margin -skip_pin_swap -hold_missed_only
sram_hold_margin 0
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
puts "time: repair [expr {[clock seconds] - $start}] s"

utl::redirectStringBegin
check_placement -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp -line {^\[(WARNING|ERROR) } $log]} {
  fail "check_placement finds illegal cells"
}
check_supplies

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_stage cts

save_stage cts ${design}_cts
