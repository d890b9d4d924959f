source flow/load.tcl

# wide ports along the north edge, west to east, as the prediction cluster
# abuts them; PINS_NORTH_ORDER replaces it to see the check fail
set north_order {command merge_index collocated_request collocated_response mv_output writeback}
if {[info exists ::env(PINS_NORTH_ORDER)]} {
  set north_order $::env(PINS_NORTH_ORDER)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/finish/${design}_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

puts "pins: $build_dir/finish/${design}_final.odb, die [microns [$die dx]] x [microns [$die dy]] um, positions are pin centres in um from the die's south-west corner"
puts [format "pins: %-20s %-18s %-6s %-5s %9s %9s" group port edge layer x y]
set placed {}
set spans {}
foreach group [read_pin_order] {
  lassign $group edge name names
  set previous ""
  foreach term [group_ports $block $names] {
    set port [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      lappend faults "$port has [llength $pins] pins, not one shape"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set found [edge_of $box]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
    puts [format "pins: %-20s %-18s %-6s %-5s %9.3f %9.3f" $name $port $found [[$box getTechLayer] getName] $x $y]
    dict set placed $port 1
    if {$found ne $edge} {
      lappend faults "$port of $name is on the $found edge, not $edge"
    }

    # along the edge in the written order
    set position [expr {$edge eq "north" ? $x : $y}]
    if {$previous ne "" && $position <= $previous} {
      lappend faults "$port of $name is out of the written order along the $edge edge"
    }
    set previous $position
    if {![dict exists $spans $name]} {
      dict set spans $name [list $edge $position $position]
    } else {
      lassign [dict get $spans $name] - low high
      dict set spans $name [list $edge [expr {min($low, $position)}] [expr {max($high, $position)}]]
    }
  }
}

# every port in some group
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$term getName]]} {
    lappend faults "[$term getName] is in no group of $pin_order_file"
  }
}

# groups along the north edge, each whole, west to east
set north {}
dict for {name span} $spans {
  lassign $span edge low high
  if {$edge eq "north"} {
    lappend north [list $name $low $high]
  }
}
set north [lsort -real -index 1 $north]
puts "pins: north groups west to east:"
foreach group $north {
  puts [format "pins:   %-20s x %8.3f to %8.3f um" {*}$group]
}
set found_order [lmap group $north {lindex $group 0}]
if {$found_order ne $north_order} {
  lappend faults "north order is $found_order, not $north_order"
}
for {set i 1} {$i < [llength $north]} {incr i} {
  if {[lindex $north $i 1] <= [lindex $north $i-1 2]} {
    lappend faults "north groups [lindex $north $i-1 0] and [lindex $north $i 0] overlap"
  }
}
puts "pins: expected north order: $north_order"

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "pins: fault: $fault"
  }
  fail "[llength $faults] faults in the pin placement"
}
puts "pins: [dict size $placed] pins on their edges in the written order, north order as expected"
