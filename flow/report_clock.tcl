source flow/load.tcl

# one corner a session, as sign-off times them
set corner $::env(REPORT_CORNER)
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
  fail "REPORT_CORNER is $corner, not one of [dict keys $corner_tags]"
}
set corner_libs [lmap lib $slow_libs {string map [list _SS_ [dict get $corner_tags $corner]] $lib}]
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $build_dir/finish/${design}_final.odb
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
file mkdir $report_dir

extract_parasitics -ext_model_file $extraction_rules
write_spef $report_dir/${design}_clock_$corner.spef
read_spef $report_dir/${design}_clock_$corner.spef
file delete $report_dir/${design}_clock_$corner.spef
set ::clock_tree_built 1
read_constraints $func_sdc

# port registers are those whose data input an input port reaches, or whose
# output reaches an output port, through logic alone; clock and reset ports
# are left out, since they reach every register or only its reset pin
set asynchronous {}
foreach pin [all_registers -async_pins] {
  dict set asynchronous [get_full_name $pin] 1
}
set port_registers {}
foreach port [all_inputs -no_clocks] {
  set reached [get_fanout -from $port -endpoints_only]
  set reset 0
  foreach pin $reached {
    if {[dict exists $asynchronous [get_full_name $pin]]} {
      set reset 1
    }
  }
  if {$reset} continue
  foreach pin $reached {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# rising-edge arrival at each clock pin, midway between the early and late
# figures with their derates, as the port budgets count it
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

set row "clock: %-6s %-5s %-16s %7s %8s %8s %8s %8s %10s"
if {[info exists ::env(REPORT_HEADER)] && $::env(REPORT_HEADER)} {
  puts "clock: $build_dir/finish/${design}_final.odb, functional constraints, propagated clocks, extracted parasitics, one corner a session"
  puts "clock: insertion delay in ps from the clock port to each clock pin, rising edge, midway between early and late arrival with the 5% derates"
  puts "clock: skew is the spread over the set, from mean the largest distance of the set from the mean of all registers of that clock"
  puts "clock: port registers take data from an input port or drive an output port through logic alone, clock and reset ports aside"
  puts [format $row corner clock set pins min mean max skew "from mean"]
}
set faults {}
set sram_pins 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all {}
  set port {}
  set sram {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set value [arrival $pin]
    if {[get_property $cell is_macro]} continue
    lappend all $value
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend port $value
    }
  }
  foreach inst [srams [ord::get_db_block]] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_register_clock]} continue
      if {$name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sram [arrival $pin]
      }
    }
  }
  if {![llength $all]} {
    lappend faults "no register on $name"
    continue
  }
  set mean_all [lindex [summary $all] 2]
  foreach {set values} [list "all registers" $all "port registers" $port "SRAM clock pins" $sram] {
    if {![llength $values]} {
      puts [format $row $corner $name $set 0 - - - - -]
      continue
    }
    lassign [summary $values] count low mean high skew
    set distance [expr {max(abs($high - $mean_all), abs($low - $mean_all))}]
    puts [format "clock: %-6s %-5s %-16s %7d %8.1f %8.1f %8.1f %8.1f %10.1f" $corner $name $set $count $low $mean $high $skew $distance]
  }
  if {![llength $port]} {
    lappend faults "no port register on $name"
  }
  incr sram_pins [llength $sram]
}
if {!$sram_pins} {
  lappend faults "no SRAM clock pin found"
}

# clock gate enables, timed as setup at the gate, which the tree reaches
# ahead of its flops; and the gates' share of the flops
set enable_slacks {}
foreach pin [get_pins -quiet */ENA] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    lappend faults "clock gate enable [get_full_name $pin] is not timed"
    continue
  }
  lappend enable_slacks [list $slack [get_full_name $pin]]
}
if {![llength $enable_slacks]} {
  lappend faults "no clock gate enable found"
} else {
  set enable_slacks [lsort -real -index 0 $enable_slacks]
  puts [format "clock: %-6s gate enables %d, worst setup slack %.1f ps" $corner [llength $enable_slacks] [lindex $enable_slacks 0 0]]
  foreach entry [lrange $enable_slacks 0 4] {
    puts [format "clock: %-6s   %8.1f ps  %s" $corner {*}$entry]
  }
}

# hold into the SRAM inputs, against the sign-off bar and against the
# flow's further repair margin
set sram_hold {}
foreach inst [srams [ord::get_db_block]] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    lappend sram_hold $slack
  }
}
if {![llength $sram_hold]} {
  lappend faults "no timed SRAM input for hold"
} else {
  set worst [tcl::mathfunc::min {*}$sram_hold]
  set below_bar 0
  set below_margin 0
  foreach slack $sram_hold {
    if {$slack < 0} { incr below_bar }
    if {$slack < $sram_hold_margin} { incr below_margin }
  }
  puts [format "clock: %-6s SRAM input hold: %d pins, worst slack %.1f ps, %d below 0, %d below the %.0f ps repair margin" \
    $corner [llength $sram_hold] $worst $below_bar $below_margin $sram_hold_margin]
}

# the timer's own skew between registers joined by a path, for comparison
with_output_to_variable text {report_clock_skew -digits 1}
set name ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> name]} continue
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> skew]} {
    puts [format "clock: %-6s %-5s skew between registers joined by a path, report_clock_skew: %s ps" $corner $name $skew]
  }
}

if {[llength $faults]} {
  fail [join $faults ", "]
}
