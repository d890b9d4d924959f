source flow/load.tcl

set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
  fail "VIEWS_CORNER is $corner, not one of [dict keys $corner_tags]"
}
set corner_libs [lmap lib $slow_libs {string map [list _SS_ [dict get $corner_tags $corner]] $lib}]
set views_dir $build_dir/views
set figures_file $views_dir/check_block_$corner.txt
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# both sides are timed with the same sample load and ideal input slews, so
# that the tables are compared and not the loads of the constraints
set sample_load 4.0
# ps, or the fraction of the figure where that is larger
set tolerance_ps 5.0
set tolerance_share 0.01

# the ports of one pin group, buses from bit 0 up
proc order_ports {names} {
  set ports {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_full_name $port] eq $name} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach port [get_ports -quiet "$name\[*\]"] {
      regexp {\[(\d+)\]$} [get_full_name $port] -> index
      lappend bits [list $index [get_full_name $port]]
    }
    if {![llength $bits]} {
      fail "pin order names $name, which is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# the clock of the registers behind a port, if there is exactly one
proc port_clock {port direction} {
  if {$direction eq "input"} {
    set pins [get_fanout -from [get_ports $port] -endpoints_only]
  } else {
    set pins [get_fanin -to [get_ports $port] -startpoints_only]
  }
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        foreach clock [get_property $clock_pin clocks] {
          lappend names [get_name $clock]
        }
      }
    }
  }
  set names [lsort -unique $names]
  return [expr {[llength $names] == 1 ? $names : ""}]
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values INF]
  set values [lsearch -all -inline -not -exact $values -INF]
  if {![llength $values]} {
    return ""
  }
  return $values
}

# setup and hold requirement of an input from a zero input delay, and the
# clock-to-output of an output, both against the clock edge at its port
proc port_figures {port direction clock} {
  set object [get_ports $port]
  if {$direction eq "input"} {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $object
    set late [worst [list [get_property $object slack_max]]]
    set early [worst [list [get_property $object slack_min]]]
    if {$late eq "" || $early eq ""} {
      return {}
    }
    return [list setup [expr {$period - $late}] hold [expr {-$early}]]
  }
  set late [worst [list [get_property $object arrival_max_rise] [get_property $object arrival_max_fall]]]
  set early [worst [list [get_property $object arrival_min_rise] [get_property $object arrival_min_fall]]]
  if {$late eq "" || $early eq ""} {
    return {}
  }
  return [list clock_to_output_max [tcl::mathfunc::max {*}$late] clock_to_output_min [tcl::mathfunc::min {*}$early]]
}

if {$side eq "block"} {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_constraints $views_dir/${design}_func_model.sdc
  # the model carries no uncertainty, which the top adds
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set output [open $figures_file w]
  foreach clock [all_clocks] {
    puts $output [list clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]]
  }

  # first and last timed input and output of each pin group
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set asynchronous {}
  foreach pin [all_registers -async_pins] {
    dict set asynchronous [get_full_name $pin] 1
  }
  foreach group [read_pin_order] {
    lassign $group edge name names
    foreach direction {input output} {
      set timed {}
      foreach port [order_ports $names] {
        if {[get_property [get_ports $port] direction] ne $direction} continue
        if {$port in $clock_ports} continue
        set clock [port_clock $port $direction]
        if {$clock eq ""} continue
        if {$direction eq "input"} {
          set reset 0
          foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
            if {[dict exists $asynchronous [get_full_name $pin]]} {
              set reset 1
            }
          }
          if {$reset} continue
        }
        lappend timed [list $port $clock]
      }
      if {![llength $timed]} continue
      foreach entry [lsort -unique [list [lindex $timed 0] [lindex $timed end]]] {
        lassign $entry port clock
        set_load $sample_load [get_ports $port]
        set values [port_figures $port $direction $clock]
        if {![llength $values]} continue
        foreach {kind value} $values {
          puts $output [list figure $port $kind $value $name $clock]
        }
      }
    }
  }

  # the model gives the clock tree delay to the register clock pins without
  # the derates, so they are taken off here; macros and clock gates aside
  unset_timing_derate
  foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts $output [list figure [get_name $clock] clock_tree_min [tcl::mathfunc::min {*}$early]]
    puts $output [list figure [get_name $clock] clock_tree_max [tcl::mathfunc::max {*}$late]]
  }

  close $output
  puts "views: block figures at $corner in $figures_file"
  exit
}

if {$side ne "model"} {
  fail "VIEWS_SIDE is $side, not block or model"
}

# the abstract and the timing model in a small top
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$design.lef
read_liberty $views_dir/${design}_$corner.lib
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$views_dir/$design.lef has no macro $design"
}

set buses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    set bits [expr {[dict exists $buses $base bits] ? [dict get $buses $base bits] : {}}]
    dict set buses $base direction $direction
    dict set buses $base bits [lappend bits $index]
  } else {
    dict set buses $name direction $direction
    dict set buses $name bits {}
  }
}
set top_file $views_dir/${design}_check_top.v
set file [open $top_file w]
puts $file "module ${design}_check_top ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  set bits [dict get $entry bits]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  [dict get $entry direction] $range$name;"
}
puts $file "  $design u_$design ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top_file
link_design ${design}_check_top

# abstract contents
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
set layers_wanted {M1 M2 M3 M4 M5 M6 M7}
set obstructed {}
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $layers_wanted {
  if {![dict exists $obstructed $layer]} {
    lappend faults "no obstruction on $layer"
  }
}

# covered area of a set of rectangles, by compressed coordinates
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    set spans {}
    foreach rect $rects {
      if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set covered 0
    set reach -1e18
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= $reach} continue
      set covered [expr {$covered + $high - max($low, $reach)}]
      set reach $high
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

set width [$master getWidth]
set height [$master getHeight]
puts [format "views: %s.lef size %.3f x %.3f um" $design [expr {double($width) / $scale}] [expr {double($height) / $scale}]]
foreach layer $layers_wanted {
  if {![dict exists $obstructed $layer]} continue
  set share [expr {[union_area [dict get $obstructed $layer]] / (double($width) * $height)}]
  puts [format "views: %s obstructed over %.1f%% of the block" $layer [expr {100 * $share}]]
  if {$layer eq "M1" && $share < 0.9} {
    lappend faults "M1 obstruction covers only [format %.1f [expr {100 * $share}]]% of the block"
  }
}

set supplies {}
set pins 0
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    lappend faults "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getSigType] $layers
  } else {
    incr pins
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    lappend faults "no $type pin"
  } elseif {[dict get $supplies $type] ne $supply_pin_layer} {
    lappend faults "$type pin on [dict get $supplies $type], not on $supply_pin_layer"
  }
}
puts "views: $pins signal pins, supply pins on [lsort -unique [dict values $supplies]]"

# pins of the abstract against the list that views.tcl wrote from the final database
set pin_list $views_dir/${design}_pins_layout.txt
if {![file exists $pin_list]} {
  fail "no pin list at $pin_list"
}
set file [open $pin_list]
set listed 0
set moved 0
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 4} continue
  lassign $line port layer x y
  incr listed
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    lappend faults "pin $port of the layout is not in the abstract"
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set centre_x [expr {double([$box xMin] + [$box xMax]) / 2 / $scale}]
  set centre_y [expr {double([$box yMin] + [$box yMax]) / 2 / $scale}]
  if {[[$box getTechLayer] getName] ne $layer || abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001} {
    incr moved
    if {$moved <= 5} {
      lappend faults "pin $port is at $layer $x $y in the layout, but [[$box getTechLayer] getName] $centre_x $centre_y in the abstract"
    }
  }
}
close $file
puts "views: $listed pins of the layout compared with the abstract, $moved differ"
if {$listed != $pins} {
  lappend faults "the layout has $listed signal pins and the abstract $pins"
}
if {$moved > 5} {
  lappend faults "[expr {$moved - 5}] more pins differ"
}

# timing of the model against the block's own timing of the netlist
if {![file exists $figures_file]} {
  fail "no block figures at $figures_file"
}
set file [open $figures_file]
set lines [split [string trim [read $file]] "\n"]
close $file
foreach line $lines {
  if {[lindex $line 0] eq "clock"} {
    lassign $line - name source period
    create_clock -name $name -period $period [get_ports $source]
  }
}
# as ideal clocks, the model's arcs would lose its own clock tree delay
set_propagated_clock [all_clocks]

# the model's delays are written without the derates and its checks with
# them, so the top applies the block's 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set rows {}
foreach line $lines {
  if {[lindex $line 0] ne "figure"} continue
  lassign $line - object kind expected group clock
  if {$kind in {clock_tree_min clock_tree_max}} {
    # the model's clock tree delay at the clock pin, from the timer
    with_output_to_variable text {report_clock_latency -clock $object -include_internal_latency -digits 3}
    set values [regexp -all -inline {(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text]
    if {![llength $values]} {
      set found ""
    } elseif {$kind eq "clock_tree_min"} {
      set found [lindex $values 1]
    } else {
      set found [lindex $values 2]
    }
    lappend rows [list $object $kind $expected $found]
    continue
  }
  set direction [get_property [get_ports $object] direction]
  if {$direction eq "output"} {
    set_load $sample_load [get_ports $object]
  }
  set values [port_figures $object $direction $clock]
  set found [expr {[dict exists $values $kind] ? [dict get $values $kind] : ""}]
  lappend rows [list $object $kind $expected $found]
}

set differ 0
puts [format "views: %s model against the block's netlist with SPEF, tolerance %.1f ps or %.0f%%" $corner $tolerance_ps [expr {100 * $tolerance_share}]]
puts [format "views: %-18s %-20s %10s %10s %8s" port figure block model diff]
foreach row $rows {
  lassign $row object kind expected found
  if {$found eq ""} {
    puts [format "views: %-18s %-20s %10.2f %10s %8s  MISSING" $object $kind $expected - -]
    incr differ
    continue
  }
  set diff [expr {$found - $expected}]
  set limit [expr {max($tolerance_ps, $tolerance_share * abs($expected))}]
  set mark [expr {abs($diff) > $limit ? "  DIFFERS" : ""}]
  if {$mark ne ""} {
    incr differ
  }
  puts [format "views: %-18s %-20s %10.2f %10.2f %8.2f%s" $object $kind $expected $found $diff $mark]
}
if {$differ} {
  lappend faults "$differ figures of the $corner model differ from the block's timing"
}
if {[llength $faults]} {
  fail [join $faults ", "]
}
puts "views: $corner model and abstract read back"
