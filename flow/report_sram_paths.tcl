source flow/load.tcl

# one corner a session, as sign-off times them
set corner $::env(REPORT_CORNER)
set corner_tags {ss _SS_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
  fail "REPORT_CORNER is $corner, not one of [dict keys $corner_tags]"
}
if {![info exists ::env(SRAM_PATHS_DIR)] || $::env(SRAM_PATHS_DIR) eq ""} {
  fail "SRAM_PATHS_DIR names no output folder"
}
set out_dir [file normalize $::env(SRAM_PATHS_DIR)]
set layout_dir [file normalize [file join [pwd] $build_dir]]
if {$out_dir eq $layout_dir || [string first "$layout_dir/" "$out_dir/"] == 0} {
  fail "SRAM_PATHS_DIR $out_dir lies inside the layout folder $layout_dir"
}
file mkdir $out_dir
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
set database $build_dir/finish/${design}_final.odb
read_db $database

extract_parasitics -ext_model_file $extraction_rules
set spef $out_dir/${design}_sram_paths_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_constraints $func_sdc

# an unclocked pin has no arrival, which is returned as empty
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# worst slack over pins; an untimed pin is counted apart
proc worst_slack {pins property} {
  set worst ""
  set untimed 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      incr untimed
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $untimed]
}

set faults {}

# flop mean of the core clock, macros and clock gates left out
set flop_arrivals {}
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  set value [arrival $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  lappend flop_arrivals $value
}
if {![llength $flop_arrivals]} {
  fail "no flop on clk"
}
if {$unclocked} {
  lappend faults "$unclocked flops of clk have no clock arrival"
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]

# per SRAM
set rows {}
foreach inst [srams [ord::get_db_block]] {
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set pin_arrival [arrival $clock_pin]
  if {$pin_arrival eq ""} {
    lappend faults "$name: clk reaches no SRAM clock pin"
    continue
  }

  set gate_net [[$inst findITerm clk] getNet]
  set gate ""
  if {$gate_net ne "NULL"} {
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    lappend faults "$name: clock pin not driven by a clock gate"
    continue
  }
  set gate_name [$gate getName]
  set gate_arrival [arrival [get_pins $gate_name/CLK]]
  if {$gate_arrival eq ""} {
    lappend faults "$name: clk does not reach $gate_name"
    continue
  }
  lassign [worst_slack [get_pins $gate_name/ENA] slack_max] enable_setup untimed
  if {$enable_setup eq ""} {
    lappend faults "$name: enable of $gate_name is not timed"
    continue
  }

  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_register_clock]} continue
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  lassign [worst_slack $inputs slack_max] input_setup input_untimed
  lassign [worst_slack $inputs slack_min] input_hold input_hold_untimed
  lassign [worst_slack $outputs slack_max] read_setup read_untimed
  lassign [worst_slack $outputs slack_min] read_hold read_hold_untimed
  foreach {term value} [list "input setup" $input_setup "input hold" $input_hold \
                             "read setup" $read_setup "read hold" $read_hold] {
    if {$value eq ""} {
      lappend faults "$name: no $term path is timed"
    }
  }
  if {$input_setup eq "" || $input_hold eq "" || $read_setup eq "" || $read_hold eq ""} continue

  # Moving the clock pin earlier takes the same time from input setup and from
  # the gate enable, whose clock moves with it, and gives it to read setup and
  # input hold; later does the reverse.
  set earlier [expr {min($input_setup, $enable_setup) - $setup_margin}]
  set later [expr {min($read_setup - $setup_margin, $input_hold - $sram_hold_margin)}]
  set relative [expr {$pin_arrival - $flop_mean}]
  lappend rows [list $name [[$inst getMaster] getName] $gate_name $pin_arrival $relative \
    $gate_arrival $input_setup $input_hold $read_setup $read_hold $enable_setup \
    [expr {$relative - $earlier}] [expr {$relative + $later}] [expr {$input_hold + $earlier}] \
    [llength $inputs] $input_untimed [llength $outputs] $read_untimed]
}
if {![llength $rows] && ![llength $faults]} {
  lappend faults "no SRAM found"
}

# report
set report $out_dir/${design}_sram_paths_$corner.rpt
set file [open $report w]
set lines [list \
  "$database, corner $corner, functional constraints, propagated clocks, extracted parasitics" \
  [format "flop mean arrival of clk %.1f ps over %d flops" $flop_mean [llength $flop_arrivals]] \
  "arrivals in ps at the SRAM clock pin and at its gate's CLK, rising edge, midway between early and late with the derates" \
  "slacks in ps, worst over the pins: input setup and hold, read setup and hold from rd_out, gate enable setup" \
  [format "window: clock pin arrival relative to the flop mean with setup slack >= %d ps and input hold >= %d ps" $setup_margin $sram_hold_margin] \
  "earliest and latest: the window for this SRAM; hold there: input hold with the pin at the earliest arrival" \
  [format "%-24s %-16s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s %10s %s" \
    SRAM master pin "to mean" "gate" "in su" "in ho" "rd su" "rd ho" enable earliest latest "hold there" "timed pins"]]
foreach row $rows {
  lassign $row name master gate_name pin_arrival relative gate_arrival input_setup input_hold \
    read_setup read_hold enable_setup early late hold_early inputs input_untimed outputs read_untimed
  lappend lines [format "%-24s %-16s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f %10.1f in %d/%d out %d/%d" \
    $name $master $pin_arrival $relative $gate_arrival $input_setup $input_hold $read_setup $read_hold \
    $enable_setup $early $late $hold_early [expr {$inputs - $input_untimed}] $inputs \
    [expr {$outputs - $read_untimed}] $outputs]
}
if {[llength $rows]} {
  set early [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 11}]]
  set late [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 12}]]
  lappend lines [format "common window %.1f to %.1f ps from the flop mean%s" $early $late \
    [expr {$early > $late ? ", empty" : ""}]]
}
foreach line $lines {
  puts $file $line
  puts "sram: $corner $line"
}
close $file

if {[llength $faults]} {
  fail [join $faults ", "]
}
