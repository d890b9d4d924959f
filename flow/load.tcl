source flow/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# a name that matches nothing is only a warning in the timer, so any warning
# or error while the constraints are read stops the stage
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fail "$sdc: $message"
  }
  set faults [regexp -all -line {^\[(WARNING|ERROR) } $log]
  if {$faults} {
    fail "$sdc: $faults warnings or errors while reading"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    fail "check_setup reports gaps in the constraints"
  }
}

proc load_stage {stage name} {
  read_kit
  read_db $::build_dir/$stage/$name.odb
}

proc save_stage {stage name} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$name.odb
  write_def $::build_dir/$stage/$name.def
}

# ports of one pin group in the order written, buses from bit 0 up
proc group_ports {block names} {
  set ports {}
  foreach name $names {
    set term [$block findBTerm $name]
    if {$term ne "NULL"} {
      lappend ports $term
      continue
    }
    set bits {}
    foreach term [$block getBTerms] {
      if {[regexp {^([^[]+)\[(\d+)\]$} [$term getName] -> base index] && $base eq $name} {
        lappend bits [list $index $term]
      }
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

proc read_pin_order {} {
  set groups {}
  set file [open $::pin_order_file]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend groups [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
  }
  close $file
  return $groups
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    fail "$unconnected supply pins are not connected"
  }
}
