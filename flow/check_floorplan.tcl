source flow/settings.tcl
source flow/targets.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place/${design}_placed.def"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan/${design}_chains.txt"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set misses 0
proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

proc box {rect} {
  set scale $::scale
  return [list [expr {double([$rect xMin]) / $scale}] [expr {double([$rect yMin]) / $scale}] \
    [expr {double([$rect xMax]) / $scale}] [expr {double([$rect yMax]) / $scale}]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc intersection {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

lassign [box [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# outline
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
if {$core_width <= $core_height} {
  miss "the long side of the core is not north"
}
if {abs($core_width / $core_height - $core_aspect) > 0.1} {
  miss [format "core aspect %.2f:1 is not about %.1f:1" [expr {$core_width / $core_height}] $core_aspect]
}

# SRAMs: upright, face to face in pairs, flush with the south edge and their side edges
set cpmv {}
set col {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} continue
  set orient [$inst getOrient]
  set name [$inst getName]
  if {$orient ni $target_macro_orientations} {
    miss "$name stands in $orient, not in one of $target_macro_orientations"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  set entry [list [box [$inst getBBox]] $orient $name]
  if {[regexp {u_cpmv_bank(\d)_l(\d)} $name -> bank list]} {
    lappend cpmv [list [expr {2 * $bank + $list}] {*}$entry]
  } elseif {[regexp {u_col_buf(\d)_l(\d)} $name -> buffer list]} {
    lappend col [list [expr {2 * $buffer + $list}] {*}$entry]
  } else {
    miss "SRAM $name belongs to no memory of the floorplan"
  }
}
if {[llength $cpmv] != 4 || [llength $col] != 4} {
  miss "found [llength $cpmv] CPMV and [llength $col] collocated SRAMs, not four each"
}

proc group_box {entries} {
  set boxes [lmap entry $entries {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

# a pair stands face to face: the mirrored one on the west with its pins east,
# across one channel from the upright one with its pins west
proc check_pair {west east} {
  lassign $west index west_box west_orient west_name
  lassign $east index east_box east_orient east_name
  if {$west_orient ne "MY" || $east_orient ne "R0"} {
    miss "$west_name ($west_orient) and $east_name ($east_orient) do not face each other"
  }
  set channel [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
  if {![near $channel $::sram_channel 0.1] || ![near [lindex $west_box 1] [lindex $east_box 1]]} {
    miss [format "%s and %s share no %.1f um channel (%.3f um)" $west_name $east_name $::sram_channel $channel]
  }
  foreach b [list $west_box $east_box] name [list $west_name $east_name] {
    if {[lindex $b 3] - [lindex $b 1] <= [lindex $b 2] - [lindex $b 0]} {
      miss "$name does not stand upright"
    }
  }
}

set channels {}
if {[llength $cpmv] == 4 && [llength $col] == 4} {
  set cpmv [lsort -integer -index 0 $cpmv]
  set col [lsort -integer -index 0 $col]
  check_pair [lindex $cpmv 0] [lindex $cpmv 1]
  check_pair [lindex $cpmv 2] [lindex $cpmv 3]
  check_pair [lindex $col 0] [lindex $col 1]
  check_pair [lindex $col 2] [lindex $col 3]
  foreach {west east} [list [lindex $cpmv 0] [lindex $cpmv 1] [lindex $cpmv 2] [lindex $cpmv 3] \
      [lindex $col 0] [lindex $col 1] [lindex $col 2] [lindex $col 3]] {
    lappend channels [list [lindex $west 1 2] [lindex $west 1 1] [lindex $east 1 0] [lindex $east 1 3]]
  }
  if {[lindex $col 2 1 1] < [lindex $col 0 1 3] - 0.01} {
    miss "the collocated buffer pairs are not stacked"
  }

  set cpmv_box [group_box $cpmv]
  set col_box [group_box $col]
  if {![near [lindex $cpmv_box 0] $core_lx] || ![near [lindex $cpmv_box 1] $core_ly]} {
    miss "the CPMV banks are not flush with the south and west core edges"
  }
  if {![near [lindex $col_box 2] $core_ux] || ![near [lindex $col_box 1] $core_ly]} {
    miss "the collocated buffers are not flush with the south and east core edges"
  }
} else {
  set cpmv_box [list $core_lx $core_ly $core_lx $core_ly]
  set col_box [list $core_ux $core_ly $core_ux $core_ly]
}

# regions
set macro_top [expr {max([lindex $cpmv_box 3], [lindex $col_box 3])}]
set strip_ux [expr {$core_lx + $west_strip_width}]
set regions [list \
  south_west $cpmv_box \
  south_east $col_box \
  south_centre [list [lindex $cpmv_box 2] $core_ly [lindex $col_box 0] $macro_top] \
  west_strip [list $core_lx $macro_top $strip_ux $core_uy] \
  north_band [list $strip_ux $macro_top $core_ux $core_uy]]

set keepouts {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
  lappend keepouts [list [expr {$x1 - $sram_halo}] [expr {$y1 - $sram_halo}] [expr {$x2 + $sram_halo}] [expr {$y2 + $sram_halo}]] [$inst getName]
}

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box [$blockage getBBox]]
  }
}
foreach channel $channels {
  set covered 0.0
  foreach b $soft {
    set covered [expr {$covered + [overlap $b $channel]}]
  }
  if {$covered < 0.99 * [overlap $channel $channel]} {
    miss [format "channel {%.2f %.2f %.2f %.2f} has no soft blockage over it" {*}$channel]
  }
}

set cell_area 0.0
array set region_cells {}
foreach {name region} $regions {
  set region_cells($name) 0.0
}
set intruders 0
set channel_cells 0.0
set channel_logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    miss "[$inst getName] is not placed"
    continue
  }
  set cell [box [$inst getBBox]]
  set area [overlap $cell $cell]
  set cell_area [expr {$cell_area + $area}]
  foreach {name region} $regions {
    set region_cells($name) [expr {$region_cells($name) + [overlap $cell $region]}]
  }
  foreach {keepout macro} $keepouts {
    if {[overlap $cell $keepout] > 0} {
      if {[incr intruders] <= 10} {
        puts "keep-out: [$inst getName] lies within $sram_halo um of $macro"
      }
    }
  }
  foreach channel $channels {
    set inside [overlap $cell $channel]
    if {$inside > 0} {
      set channel_cells [expr {$channel_cells + $inside}]
      set allowed 0
      foreach pattern [concat $target_channel_cells $tap_cell] {
        if {[string match $pattern [$master getName]]} {
          set allowed 1
        }
      }
      if {!$allowed} {
        incr channel_logic
      }
    }
  }
}
if {$intruders} {
  miss "$intruders cells lie within the SRAM keep-outs"
}
set channel_rows 0.0
foreach channel $channels {
  foreach row [$block getRows] {
    set channel_rows [expr {$channel_rows + [overlap $channel [box [$row getBBox]]]}]
  }
}
set channel_share [expr {$channel_rows > 0 ? $channel_cells / $channel_rows : 0.0}]
puts [format "channels: %.1f um2 of cells on %.1f um2 of rows (%.1f%%), %d of them logic other than buffers, inverters and clock gates" \
  $channel_cells $channel_rows [expr {100 * $channel_share}] $channel_logic]
if {$channel_share > $target_channel_utilization} {
  miss [format "the SRAM pin channels are %.1f%% full, over %.0f%%" [expr {100 * $channel_share}] [expr {100 * $target_channel_utilization}]]
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization: %.1f%% of the core (cells %.1f um2, macros %.1f um2), %+.1f points from the %.0f%% start" \
  [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * ($utilization - $core_utilization)}] [expr {100 * $core_utilization}]]
lassign $target_utilization low high
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

puts [format "%-14s %8s %8s %8s %6s" region cells_um2 free_um2 area_um2 util]
lassign $target_region_utilization low high
set rows [lmap row [$block getRows] {box [$row getBBox]}]
foreach {name region} $regions {
  set area [overlap $region $region]
  set free 0.0
  foreach row $rows {
    set free [expr {$free + [overlap $region $row]}]
    foreach b $soft {
      set free [expr {$free - [overlap $region [intersection $row $b]]}]
    }
  }
  set used $region_cells($name)
  set share [expr {$free > 1.0 ? $used / $free : 0.0}]
  puts [format "%-14s %8.1f %8.1f %8.1f %5.1f%%" $name $used $free $area [expr {100 * $share}]]
  if {$name in {south_west south_east}} continue
  if {$share < $low || $share > $high} {
    miss [format "%s is %.1f%% full, outside %.0f%% to %.0f%%" $name [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}]]
  }
}

# APB bridge end in the west strip, within reach of the APB pins
set apb_low {}
set apb_high {}
foreach term [$block getBTerms] {
  if {![regexp {^(apb_|pclk$|presetn$)} [$term getName]]} continue
  lassign [box [$term getBBox]] x1 y1 x2 y2
  lappend apb_low $y1
  lappend apb_high $y2
}
set apb_cells 0
set apb_outside 0
if {![llength $apb_low]} {
  miss "no APB pins found"
} else {
  set apb_box [list $core_lx [expr {[tcl::mathfunc::min {*}$apb_low] - $apb_region_reach}] \
    $strip_ux [expr {[tcl::mathfunc::max {*}$apb_high] + $apb_region_reach}]]
  foreach inst [$block getInsts] {
    if {![regexp $apb_instances [$inst getName]]} continue
    incr apb_cells
    set cell [box [$inst getBBox]]
    if {[overlap $cell $apb_box] < 0.99 * [overlap $cell $cell]} {
      if {[incr apb_outside] <= 5} {
        puts [format "apb: %s at %.2f %.2f lies outside the bridge's box" [$inst getName] [lindex $cell 0] [lindex $cell 1]]
      }
    }
  }
  puts [format "apb: %d cells of the bridge's pclk end, %d outside x %.2f to %.2f, y %.2f to %.2f um" \
    $apb_cells $apb_outside {*}[lmap i {0 2 1 3} {lindex $apb_box $i}]]
  if {$apb_cells == 0} {
    miss "no cell of the APB bridge end matches $apb_instances"
  }
  if {$apb_outside} {
    miss "$apb_outside cells of the APB bridge end lie outside the west strip beside the APB pins"
  }
}

# pins: side and order from the pin order file
proc pin_place {term} {
  set boxes {}
  foreach bpin [$term getBPins] {
    foreach b [$bpin getBoxes] {
      lappend boxes [list [box $b] [[$b getTechLayer] getName]]
    }
  }
  return $boxes
}

set listed {}
set file [open $pin_order_file]
set order {north {} west {}}
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set edge [lindex $line 0]
  set group [lindex $line 1]
  foreach name [lrange $line 2 end] {
    set bits {}
    foreach term [$block getBTerms] {
      set term_name [$term getName]
      if {$term_name eq $name} {
        lappend bits [list -1 $term]
      } elseif {[regexp {^([^[]+)\[(\d+)\]$} $term_name -> base index] && $base eq $name} {
        lappend bits [list $index $term]
      }
    }
    if {![llength $bits]} {
      miss "pin order names $name, which is no port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      set term [lindex $bit 1]
      lappend listed [$term getName]
      dict lappend order $edge [list $group $term]
    }
  }
}
close $file

foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $listed} {
    miss "port [$term getName] is missing from the pin order"
  }
}

set top_level [[[ord::get_db_tech] findLayer $target_top_signal_layer] getRoutingLevel]
set centre_pins {}
foreach edge {north west} {
  set places {}
  foreach entry [dict get $order $edge] {
    lassign $entry group term
    set shapes [pin_place $term]
    if {![llength $shapes]} {
      miss "port [$term getName] is not placed"
      continue
    }
    lassign [lindex $shapes 0] shape layer
    lassign $shape x1 y1 x2 y2
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      miss "port [$term getName] lies on $layer, above $target_top_signal_layer"
    }
    if {$edge eq "north" && ![near $y2 $die_uy]} {
      miss "port [$term getName] is not on the north edge"
    }
    if {$edge eq "west" && ![near $x1 $die_lx]} {
      miss "port [$term getName] is not on the west edge"
    }
    set along [expr {$edge eq "north" ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
    lappend places [list $along [$term getName] $group]
    if {$group eq "merge_index"} {
      lappend centre_pins $along
    }
    if {[$term getName] eq [lindex $clock_pin 0]} {
      set clock_y [expr {($y1 + $y2) / 2}]
    }
  }
  set previous -1e9
  foreach place $places {
    if {[lindex $place 0] <= $previous} {
      miss "port [lindex $place 1] ([lindex $place 2]) is out of order on the $edge edge"
    }
    set previous [lindex $place 0]
  }
}

if {[llength $centre_pins]} {
  set middle [expr {([tcl::mathfunc::min {*}$centre_pins] + [tcl::mathfunc::max {*}$centre_pins]) / 2}]
  set centre [expr {($core_lx + $core_ux) / 2}]
  puts [format "pins: merge index at x = %.2f um, core centre at %.2f um" $middle $centre]
  if {abs($middle - $centre) > $target_centre_tolerance} {
    miss [format "the merge index pins stand %.1f um from the centre" [expr {abs($middle - $centre)}]]
  }
}
if {![info exists clock_y]} {
  miss "[lindex $clock_pin 0] is not placed on the west edge"
} else {
  puts [format "pins: %s at y = %.2f um" [lindex $clock_pin 0] $clock_y]
  if {abs($clock_y - [lindex $clock_pin 1]) > $target_clock_pin_tolerance} {
    miss [format "%s stands at y = %.2f um, not at %.1f um" [lindex $clock_pin 0] $clock_y [lindex $clock_pin 1]]
  }
}

# routing layers: settings, signal wires, supply pins
lassign [split $signal_layers -] low_layer high_layer
if {[[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel] > $top_level} {
  miss "the flow routes signals up to $high_layer, above $target_top_signal_layer"
}
lassign [split $clock_layers -] low_layer high_layer
if {[[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel] > $top_level} {
  miss "the flow routes clocks up to $high_layer, above $target_top_signal_layer"
}
set file [open $def_file]
set in_nets 0
set high_wires 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) (\S+)} $line] {
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      if {$level > $top_level} {
        incr high_wires
      }
    }
  }
}
close $file
if {$high_wires} {
  miss "$high_wires signal wires lie above $target_top_signal_layer"
}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    miss "the block has no $net pin"
    continue
  }
  set layers [lsort -unique [lmap shape [pin_place $term] {lindex $shape 1}]]
  if {$layers ne [list $supply_pin_layer]} {
    miss "$net pins lie on {$layers}, not on $supply_pin_layer"
  }
}

# threshold voltages
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match $target_slvt_cells [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $target_slvt_share * $cells} {
  miss [format "SLVT cells are %.1f%% of all, over %.0f%%" [expr {100.0 * $slvt / $cells}] [expr {100 * $target_slvt_share}]]
}

# scan chains
set flops {}
foreach inst [$block getInsts] {
  foreach {plain scan} $scan_flop_map {
    if {[[$inst getMaster] getName] eq $scan} {
      dict set flops [$inst getName] 0
    }
    if {[[$inst getMaster] getName] eq $plain} {
      miss "[$inst getName] is still a plain $plain"
    }
  }
}
set chain_clock {}
set chain_length {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line " "] chain clock in out flop
  if {![dict exists $scan_chains $chain] || [dict get $scan_chains $chain] ne $clock} {
    miss "chain $chain runs on $clock against the plan"
  }
  if {$in ne "scan_in\[$chain\]" || $out ne "scan_out\[$chain\]"} {
    miss "chain $chain runs from $in to $out"
  }
  if {![dict exists $flops $flop]} {
    miss "chain $chain names $flop, which is no scan flop"
    continue
  }
  dict incr flops $flop
  dict set chain_clock $chain $clock
  dict incr chain_length $chain
}
close $file
dict for {flop count} $flops {
  if {$count != 1} {
    miss "scan flop $flop is on $count chains"
  }
}
if {[lsort -integer [dict keys $chain_length]] ne [lsort -integer [dict keys $scan_chains]]} {
  miss "chains [lsort -integer [dict keys $chain_length]] are planned, not [lsort -integer [dict keys $scan_chains]]"
}
dict for {chain length} $chain_length {
  puts "chain $chain: [dict get $chain_clock $chain], $length flops"
}

if {$misses} {
  puts "check: $misses misses in $def_file"
  exit 1
}
puts "check: $def_file meets the floorplan and scan targets"
