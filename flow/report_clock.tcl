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

set faults {}

# rising-edge arrival at each clock pin, midway between the early and late
# figures with their derates, as the port budgets count it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend ::faults "clock pin [get_full_name $pin] is not timed"
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

proc mean {values} {
  return [lindex [summary $values] 2]
}

# the database escapes the brackets of bus indices in instance names, the
# timer does not
proc timer_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# clock gates and the register clock pins behind each, through the clock
# buffers of its own tree
set block [ord::get_db_block]
set sram_names {}
foreach inst [srams $block] {
  dict set sram_names [timer_name $inst] 1
}
set gate_kind {}
set gate_of {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    if {[$master isSequential] && ![$master isBlock]} {
      incr flop_count
    }
    continue
  }
  set gate [timer_name $inst]
  dict set gate_kind $gate "flop gates"
  set reached 0
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] getName] in $clock_buffers} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
        continue
      }
      dict set gate_of [timer_name $load]/[[$iterm getMTerm] getName] $gate
      incr reached
      if {[dict exists $sram_names [timer_name $load]]} {
        dict set gate_kind $gate "SRAM gates"
      }
    }
  }
  if {!$reached} {
    lappend faults "clock gate $gate reaches no register"
  }
}
if {![dict size $gate_kind]} {
  lappend faults "no clock gate found"
}

# clock pins of every clock: flops, SRAMs and gates
set flop_clock {}
set sram_rows {}
set gate_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set full [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set value [arrival $pin]
    if {$value eq ""} continue
    set gate [expr {[dict exists $gate_of $full] ? [dict get $gate_of $full] : ""}]
    dict unset gate_of $full
    if {[dict exists $sram_names [get_full_name $cell]]} {
      lappend sram_rows [list $name $full $value]
      dict unset sram_names [get_full_name $cell]
      continue
    }
    dict set flop_clock [get_full_name $cell] [list $name $value $gate $cell]
  }
}
foreach pin [get_pins -quiet */GCLK] {
  set cell [get_cells -of_objects $pin]
  set gate [get_full_name $cell]
  set clock_pin ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input name] eq "CLK"} {
      set clock_pin $input
    }
  }
  set clocks [expr {$clock_pin eq "" ? {} : [get_property $clock_pin clocks]}]
  if {[llength $clocks] != 1} {
    lappend faults "clock gate $gate has [llength $clocks] clocks at its clock pin"
    continue
  }
  set value [arrival $clock_pin]
  if {$value eq ""} continue
  lappend gate_rows [list [get_name [lindex $clocks 0]] $gate $value]
}
if {[llength $gate_rows] != [dict size $gate_kind]} {
  lappend faults "[dict size $gate_kind] clock gates, [llength $gate_rows] with a timed clock pin"
}
if {[dict size $flop_clock] != $flop_count} {
  lappend faults "[expr {$flop_count - [dict size $flop_clock]}] of $flop_count flops have no timed clock pin"
}
foreach sram [dict keys $sram_names] {
  lappend faults "SRAM $sram has no clocked clock pin"
}
if {![llength $sram_rows]} {
  lappend faults "no SRAM clock pin found"
}
dict for {pin gate} $gate_of {
  lappend faults "clock gate $gate reaches $pin, which is no clocked register clock pin"
}

# flop pairs joined by a path on one clock, with the capture's arrival less
# the launch's; data, scan and enable inputs all count
set pair_count {}
set late_capture {}
set early_capture {}
dict for {launch entry} $flop_clock {
  lassign $entry name value gate cell
  set captures {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -endpoints_only] {
      set full [get_full_name $end]
      set capture [string range $full 0 [expr {[string last / $full] - 1}]]
      if {[dict exists $flop_clock $capture] && [lindex [dict get $flop_clock $capture] 0] eq $name} {
        dict set captures $capture 1
      }
    }
  }
  foreach capture [dict keys $captures] {
    set difference [expr {[lindex [dict get $flop_clock $capture] 1] - $value}]
    dict incr pair_count $name
    if {![dict exists $late_capture $name] || $difference > [lindex [dict get $late_capture $name] 0]} {
      dict set late_capture $name [list $difference $launch $capture]
    }
    if {![dict exists $early_capture $name] || $difference < [lindex [dict get $early_capture $name] 0]} {
      dict set early_capture $name [list $difference $launch $capture]
    }
  }
}

set row "clock: %-6s %-5s %-16s %7s %8s %8s %8s %8s %9s %9s"
set number_row "clock: %-6s %-5s %-16s %7d %8.1f %8.1f %8.1f %8.1f %+9.1f %9.1f"
if {[info exists ::env(REPORT_HEADER)] && $::env(REPORT_HEADER)} {
  puts "clock: $build_dir/finish/${design}_final.odb, functional constraints, propagated clocks, extracted parasitics, one corner a session"
  puts "clock: insertion delay in ps from the clock port to each clock pin, rising edge, midway between early and late arrival with the 5% derates"
  puts "clock: flops are the edge-triggered registers without the SRAMs, gated flops those behind a clock gate, free flops the rest"
  puts "clock: port registers take data from an input port or drive an output port through logic alone, clock and reset ports aside"
  puts "clock: flop gates and SRAM gates are the clock pins of the clock gates in front of flops and of SRAMs"
  puts "clock: spread is max less min of the set, mean diff its mean less the flop mean, from mean the largest distance of one pin from the flop mean"
  puts [format $row corner clock set pins min mean max spread "mean diff" "from mean"]
}
set port_register_reach {clk 45}
set gated_clocks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sets {}
  foreach key {flops "free flops" "gated flops" "port registers" "SRAM clock pins" "flop gates" "SRAM gates"} {
    dict set sets $key {}
  }
  set groups {}
  dict for {cell entry} $flop_clock {
    lassign $entry flop_clock_name value gate
    if {$flop_clock_name ne $name} continue
    dict lappend sets flops $value
    if {$gate eq ""} {
      dict lappend sets "free flops" $value
    } else {
      dict lappend sets "gated flops" $value
      dict lappend groups $gate $value
    }
    if {[dict exists $port_registers $cell]} {
      dict lappend sets "port registers" $value
    }
  }
  foreach entry $sram_rows {
    if {[lindex $entry 0] eq $name} {
      dict lappend sets "SRAM clock pins" [lindex $entry 2]
    }
  }
  foreach entry $gate_rows {
    lassign $entry gate_clock gate value
    if {$gate_clock eq $name} {
      dict lappend sets [dict get $gate_kind $gate] $value
    }
  }
  if {![llength [dict get $sets flops]]} {
    lappend faults "no flop on $name"
    continue
  }
  if {![llength [dict get $sets "port registers"]]} {
    lappend faults "no port register on $name"
  }

  set flop_mean [mean [dict get $sets flops]]
  dict for {set values} $sets {
    if {![llength $values]} {
      puts [format $row $corner $name $set 0 - - - - - -]
      continue
    }
    lassign [summary $values] count low mean high spread
    set distance [expr {max(abs($high - $flop_mean), abs($low - $flop_mean))}]
    puts [format $number_row $corner $name $set $count $low $mean $high $spread [expr {$mean - $flop_mean}] $distance]
  }

  if {[dict exists $port_register_reach $name] && [llength [dict get $sets "port registers"]]} {
    set reach [dict get $port_register_reach $name]
    lassign [summary [dict get $sets "port registers"]] count low mean high
    set distance [expr {max(abs($high - $flop_mean), abs($low - $flop_mean))}]
    puts [format "clock: %-6s %-5s port registers within %.0f ps of the flop mean: farthest %.1f ps, %s" \
      $corner $name $reach $distance [expr {$distance <= $reach ? "met" : "missed"}]]
  }

  # gated against free flops, and the gate group farthest from the free flops
  if {[dict size $groups]} {
    incr gated_clocks
    if {![llength [dict get $sets "free flops"]]} {
      lappend faults "no free flop on $name"
    } else {
      set free_mean [mean [dict get $sets "free flops"]]
      puts [format "clock: %-6s %-5s gated flops less free flops, mean %+.1f ps" \
        $corner $name [expr {[mean [dict get $sets "gated flops"]] - $free_mean}]]
      set farthest {}
      dict for {gate values} $groups {
        set difference [expr {[mean $values] - $free_mean}]
        if {![llength $farthest] || abs($difference) > abs([lindex $farthest 0])} {
          set farthest [list $difference $gate [llength $values]]
        }
      }
      lassign $farthest difference gate count
      puts [format "clock: %-6s %-5s gate groups %d, farthest from the free flops %+.1f ps: %s (%d flops)" \
        $corner $name [dict size $groups] $difference $gate $count]
    }
  }

  foreach entry [lsort -index 1 $sram_rows] {
    lassign $entry sram_clock pin value
    if {$sram_clock ne $name} continue
    puts [format "clock: %-6s %-5s SRAM clock pin %8.1f ps, %+6.1f ps from the flop mean: %s" \
      $corner $name $value [expr {$value - $flop_mean}] $pin]
  }

  if {[dict exists $pair_count $name]} {
    puts [format "clock: %-6s %-5s flop pairs joined by a path %d, capture less launch arrival from %.1f to %+.1f ps" \
      $corner $name [dict get $pair_count $name] [lindex [dict get $early_capture $name] 0] [lindex [dict get $late_capture $name] 0]]
    foreach {label extreme} [list latest $late_capture earliest $early_capture] {
      lassign [dict get $extreme $name] difference launch capture
      puts [format "clock: %-6s %-5s   %-8s capture %+6.1f ps: %s to %s" $corner $name $label $difference $launch $capture]
    }
  } else {
    lappend faults "no flop pair joined by a path on $name"
  }
}
if {!$gated_clocks} {
  lappend faults "no gated flop found"
}
# clock gate enables, timed as setup at the gate, which the tree reaches
# ahead of its flops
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
    if {$slack < $sram_hold_floor} { incr below_margin }
  }
  puts [format "clock: %-6s SRAM input hold: %d pins, worst slack %.1f ps, %d below 0, %d below the %.0f ps floor" \
    $corner [llength $sram_hold] $worst $below_bar $below_margin $sram_hold_floor]
}

# the timer's own skew takes every check between clock pins, gate enables
# and SRAM pins included, so it stands only beside the flop pairs above
with_output_to_variable text {report_clock_skew -digits 1}
with_output_to_variable hold_text {report_clock_skew -digits 1 -hold}
foreach {check text} [list setup $text hold $hold_text] {
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set source ""
      set target ""
      continue
    }
    regexp {source latency (\S+)} $line -> source
    regexp {target latency (\S+)} $line -> target
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> skew]} {
      puts [format "clock: %-6s %-5s timer's %-5s skew over every check %7.1f ps: %s to %s" $corner $name $check $skew $source $target]
      incr found
    }
  }
  if {$found != [llength [all_clocks]]} {
    lappend faults "$check skew for $found of [llength [all_clocks]] clocks in the timer's skew report"
  }
}

if {[llength $faults]} {
  fail [join $faults ", "]
}
