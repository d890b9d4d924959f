source flow/load.tcl
source flow/fanout.tcl

# the finished layout, or another given by FANOUT_DEF
set def_file $build_dir/finish/${design}_final.def
if {[info exists ::env(FANOUT_DEF)]} {
  set def_file $::env(FANOUT_DEF)
}
set limit $copy_fanout
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# sink pins of every register that feeds the crossbar or the lanes
set counts {}
foreach inst [feeding_registers $block $copy_targets] {
  set output [output_pin $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lappend counts [list [$inst getName] [llength [lindex [sink_pins [$output getNet]] 0]]]
}
if {![llength $counts]} {
  fail "no register feeds $copy_targets in $def_file"
}
set counts [lsort -integer -decreasing -index 1 [lsort -index 0 $counts]]
set over 0
foreach entry $counts {
  if {[lindex $entry 1] > $limit} {
    incr over
  }
}

puts "fanout: $def_file"
puts "fanout: [llength $counts] registers feed the crossbar or the lanes, limit $limit sink pins"
foreach entry [lrange $counts 0 9] {
  puts [format "fanout: %4d  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "fanout: $over registers over $limit sink pins"

# every register, the widest first, when a report file is named
if {[info exists ::env(FANOUT_REPORT)]} {
  set file [open $::env(FANOUT_REPORT) w]
  puts $file "$def_file"
  puts $file "[llength $counts] registers feed the crossbar or the lanes, limit $limit sink pins, $over over it"
  puts $file "sink pins after routing, through buffers and inverters, and register:"
  foreach entry $counts {
    puts $file [format "%4d  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]]
  }
  close $file
}
if {$over} {
  fail "$over registers that feed the crossbar or the lanes reach over $limit sink pins"
}
