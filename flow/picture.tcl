source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# cells, SRAMs, pins and the top straps only; the rails would hide the rest
gui::set_display_controls "Layers/*" visible false
set layers {M4 M5 M9}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set layers $::env(PICTURE_LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# floorplan view: cells coloured by unit, SRAMs, pin groups and the M9
# straps, without signal wiring, fill or taps; labels name the units at the
# centre of their cells and the pin groups along the edges
if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS)} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # eight highlight groups, so units of one stage share a colour
  set unit_groups {
    0 command {u_cmd_in u_cmd_port}
    1 builders {u_nbr u_inherit_left u_inherit_above u_construct}
    2 {list, crossbar} {u_list u_xbar u_seq}
    3 lanes {g_lane}
    4 temporal {u_temporal u_colreq_port u_colrsp_port u_col_buf}
    5 {output, writeback} {u_mv_out u_wb u_wb_port}
    6 registers {u_regs u_apb u_rst_core u_rst_apb}
    7 {CPMV wrappers} {u_cpmv_bank}
  }
  set sums {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend sums [$master getName] [$inst getLocation]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    if {![regexp {^([A-Za-z_]+)} [$inst getName] -> prefix]} continue
    set prefix [string trimright $prefix _]
    foreach {group label prefixes} $unit_groups {
      if {[lsearch -exact $prefixes $prefix] >= 0} {
        gui::highlight_inst [$inst getName] $group
        dict lappend sums $label [$inst getLocation]
        break
      }
    }
  }
  dict for {label points} $sums {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / [$block getDbUnitsPerMicron]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / [$block getDbUnitsPerMicron]}]
    if {[llength $points] < 20} {
      set y [expr {$y + 20}]
    }
    add_label -position [list $x $y] -anchor center -color white -size 9 $label
    puts "picture: $label, [llength $points] instances"
  }

  # pin groups, named by the prefix of their first port and staggered so that
  # the narrow ones keep apart
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set row 0
  foreach group [read_pin_order] {
    lassign $group edge name names
    set positions {}
    foreach term [group_ports $block $names] {
      set box [[lindex [$term getBPins] 0] getBBox]
      lappend positions [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set middle [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2 / $scale}]
    set label [lindex [split [lindex $names 0] _] 0]
    if {$edge eq "north"} {
      set y [expr {double([$die yMax]) / $scale - 3 - 6 * $row}]
      add_label -position [list $middle $y] -anchor center -color cyan -size 8 "$label"
      set row [expr {($row + 1) % 3}]
    } else {
      add_label -position [list [expr {double([$die xMin]) / $scale + 2}] $middle] -anchor "left center" -color cyan -size 8 "$label"
    }
  }
}

# without an area the offscreen view has no size yet
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width $::env(PICTURE_PNG)
