source flow/load.tcl

set_thread_count $thread_count
load_stage pdn ${design}_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# the clocks of the flops in the fan-in of a net, a few gates deep
proc fanin_clocks {net domain_of} {
  set clocks {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $domain_of [$driver getName]]} {
          lappend clocks [dict get $domain_of [$driver getName]]
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $clocks]
}

# scan swap
# every plain flop becomes its scan twin with the same drive. Flops with an
# asynchronous reset have no twin and stay, so the reset synchronizers are
# left out of the chains. Until the chains are stitched each scan input reads
# the flop's own data input, which keeps the function in both modes.
array set scan_twin $scan_flop_map
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {![info exists scan_twin([$master getName])]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin([$master getName])] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net
  [$inst findITerm SI] connect [dict get $nets D]
  lappend swapped $inst
}
global_connect
check_supplies
puts "scan: [llength $swapped] flops swapped, $kept sequential cells kept"

# chain plan
# chains take the flops of one clock each; they are cut to even lengths here
# and ordered by place after global placement. A flop whose data comes from
# the other clock (a first synchronizer stage or a register of held data) is
# marked, so that the stitching never ends a chain on it.
set domains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  dict set domain_of [$inst getName] [clock_source [$clock_pin getNet]]
}
foreach inst $swapped {
  set clock [dict get $domain_of [$inst getName]]
  if {$clock eq ""} {
    fail "no clock port found behind [$inst getName]"
  }
  set first_stage 0
  foreach other [fanin_clocks [[$inst findITerm D] getNet] $domain_of] {
    if {$other ne $clock && $other ne ""} {
      set first_stage 1
    }
  }
  dict lappend domains $clock [list [$inst getName] $first_stage]
}

file mkdir $build_dir/scan
set plan [open $build_dir/scan/${design}_chains.txt w]
puts $plan "# chain clock scan_in scan_out flop from_other_clock"
foreach clock [lsort -unique [dict values $scan_chains]] {
  set chains [lsort -integer [dict keys [dict filter $scan_chains value $clock]]]
  if {![dict exists $domains $clock]} {
    fail "chains [join $chains ,] are planned on $clock, which clocks no scan flop"
  }
  set flops [lsort -index 0 [dict get $domains $clock]]
  set length [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  set index 0
  foreach chain $chains {
    set part [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    puts "scan: chain $chain on $clock, [llength $part] flops"
    foreach flop $part {
      puts $plan "$chain $clock scan_in\[$chain\] scan_out\[$chain\] [lindex $flop 0] [lindex $flop 1]"
    }
    incr index
  }
}
close $plan
foreach clock [dict keys $domains] {
  if {$clock ni [dict values $scan_chains]} {
    fail "[llength [dict get $domains $clock]] scan flops on $clock have no chain"
  }
}

save_stage scan ${design}_scan
