source flow/load.tcl

set_thread_count $thread_count
read_kit
read_verilog $build_dir/synth/${design}_synth.v
link_design $design
read_constraints $func_sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# outline from the synthesized area
# flops are counted at the area of the scan flops that replace them, since the
# swap comes after the outline is fixed.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
array set scan_twin $scan_flop_map
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[info exists scan_twin([$master getName])]} {
    set twin [$db findMaster $scan_twin([$master getName])]
    set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}

set core_area [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
puts [format "outline: cells %.1f um2, scan swap %.1f um2, macros %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $scan_area $macro_area [expr {100 * $core_utilization}] $core_area]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "outline: core %.3f x %.3f um (%.2f:1), %.1f%% full" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script

# SRAMs
# each pair of one bank or buffer stands face to face across a pin channel,
# the west one mirrored so that its pins face east.
set cpmv {}
set col {}
foreach inst [srams $block] {
  set name [$inst getName]
  if {[regexp {u_cpmv_bank(\d)_l(\d)} $name -> bank list]} {
    lappend cpmv [list [expr {2 * $bank + $list}] $inst]
  } elseif {[regexp {u_col_buf(\d)_l(\d)} $name -> buffer list]} {
    lappend col [list $buffer $list $inst]
  } else {
    fail "SRAM $name belongs to no memory of the floorplan"
  }
}
if {[llength $cpmv] != 4 || [llength $col] != 4} {
  fail "expected four CPMV and four collocated SRAMs, found [llength $cpmv] and [llength $col]"
}

# CPMV banks, south-west, flush with the south and west core edges
set x $core_lx
set channels {}
foreach entry [lsort -integer -index 0 $cpmv] {
  set inst [lindex $entry 1]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {[lindex $entry 0] % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MY -exact
    lappend channels [list [expr {$x + $width}] $core_ly [expr {$x + $width + $sram_channel}] [expr {$core_ly + $height}]]
    set x [expr {$x + $width + $sram_channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0 -exact
    set x [expr {$x + $width}]
  }
}
set cpmv_top [expr {$core_ly + $height}]

# collocated buffers, south-east, flush with the south and east core edges
foreach entry $col {
  lassign $entry buffer list inst
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set y [expr {$core_ly + $buffer * ($height + $sram_stack_gap)}]
  if {$list == 0} {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - 2 * $width - $sram_channel}] $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $width}] $y] -orientation R0 -exact
  }
}
lappend channels [list [expr {$core_ux - $width - $sram_channel}] $core_ly [expr {$core_ux - $width}] [expr {$core_ly + 2 * $height + $sram_stack_gap}]]

foreach inst [srams $block] {
  $inst setPlacementStatus FIRM
}

# macro legality: inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [srams $block] {
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $core_lx] || [$box yMin] < [dbu $core_ly] || [$box xMax] > [dbu $core_ux] || [$box yMax] > [dbu $core_uy]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# rows, taps and channels
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# the placer leaves the pin channels to the router; repair may still use them
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

# pins
set die_uy [expr {$core_uy + $core_margin}]
set north {}
set west {}
foreach group [read_pin_order] {
  lassign $group edge name ports
  lappend $edge [list $name [group_ports $block $ports]]
}

# place_pin notes every pin that it moves onto a track
suppress_message PPL 70

# north edge: groups before the merge index packed from the west, so that the
# merge index pins stand over the centre of the core and the rest spread east
set centre [expr {($core_lx + $core_ux) / 2}]
set centre_index [lsearch -index 0 $north merge_index]
set centre_half [expr {([llength [lindex $north $centre_index 1]] - 1) / 2.0}]
set east_pins 0
foreach group [lrange $north $centre_index end] {
  incr east_pins [llength [lindex $group 1]]
}
set east_gaps [expr {[llength $north] - $centre_index - 1}]
set east_end [expr {$core_ux - $north_pin_inset}]
set pitch [expr {($east_end - $centre - $east_gaps * $pin_group_gap) / ($east_pins - 1 - $centre_half)}]

set west_pins 0
foreach group [lrange $north 0 [expr {$centre_index - 1}]] {
  incr west_pins [llength [lindex $group 1]]
}
set west_start [expr {$core_lx + $north_pin_inset}]
set west_end [expr {$centre - $centre_half * $pitch - $pin_group_gap}]
set west_pitch [expr {($west_end - $west_start - ($centre_index - 1) * $pin_group_gap) / ($west_pins - 1)}]

set x $west_start
set step $west_pitch
foreach group $north {
  if {[lindex $group 0] eq "merge_index"} {
    set x [expr {$centre - $centre_half * $pitch}]
    set step $pitch
  }
  foreach term [lindex $group 1] {
    place_pin -pin_name [$term getName] -layer $north_pin_layer -pin_size [list 0.024 $pin_length] \
      -location [list $x $die_uy] -force_to_die_boundary -placed_status
    set x [expr {$x + $step}]
  }
  set x [expr {$x - $step + $pin_group_gap}]
}
puts [format "pins: north pitch %.3f um west of the merge index, %.3f um from it east" $west_pitch $pitch]

# west edge, south to north from above the CPMV banks, with the core clock at its own height
lassign $clock_pin clock_name clock_y
set y [expr {$cpmv_top + $sram_halo + $west_pin_floor}]
foreach group $west {
  set ports [lindex $group 1]
  set index [lsearch -exact [lmap term $ports {$term getName}] $clock_name]
  if {$index >= 0} {
    set start [expr {$clock_y - $index * $west_pin_pitch}]
    if {$start < $y} {
      fail "west pins below the core clock reach past its height of $clock_y um"
    }
    set y $start
  }
  foreach term $ports {
    place_pin -pin_name [$term getName] -layer $west_pin_layer -pin_size [list $pin_length 0.024] \
      -location [list 0 $y] -force_to_die_boundary -placed_status
    set y [expr {$y + $west_pin_pitch}]
  }
  set y [expr {$y - $west_pin_pitch + $pin_group_gap}]
}
if {$y > $core_uy} {
  fail "west pins run past the top of the core"
}

save_stage floorplan ${design}_floorplan
