# registers that feed the crossbar or the lanes, and the sink pins that each
# reaches through its buffers and inverters

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# {iterm inverted} for each sink pin, and the repeaters on the way
proc sink_pins {net} {
  set sinks {}
  set repeaters {}
  set ports 0
  set stack [list [list $net 0]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item net inverted
    incr ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set output [[output_pin $inst] getNet]
        if {$output ne "NULL"} {
          set master [[$inst getMaster] getName]
          set flip [expr {[string match INV* $master] || [string match CKINV* $master]}]
          lappend stack [list $output [expr {$inverted ^ $flip}]]
        }
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $sinks $repeaters $ports]
}

# every register in the fan-in cones of the crossbar's and the lanes' registers
proc feeding_registers {block patterns} {
  set front {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          lappend front [$data getNet]
        }
        break
      }
    }
  }
  set seen {}
  set found {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# {register sinks} of those that reach more than limit sink pins
proc wide_registers {block patterns limit} {
  set wide {}
  foreach inst [feeding_registers $block $patterns] {
    set output [output_pin $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set count [llength [lindex [sink_pins [$output getNet]] 0]]
    if {$count > $limit} {
      lappend wide [list $inst $count]
    }
  }
  return $wide
}
