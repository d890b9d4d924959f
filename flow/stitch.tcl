source flow/load.tcl

set_thread_count $thread_count
load_stage place ${design}_placed
set db [ord::get_db]
set block [ord::get_db_block]
set row [dbu $row_height]

# chain members from the scan plan
set members {}
set file [open $scan_chain_file]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line " "] chain clock in out flop other_clock
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    fail "chain $chain names $flop, which is not in the placed design"
  }
  dict lappend members $chain [list $inst $other_clock]
}
close $file

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by place
# each chain runs in a serpentine over bands of rows across its own bounding
# box, from the band nearest its scan input. The band height follows from the
# area per flop, so the links stay about one flop pitch long.
proc serpentine {flops start_y} {
  set xs {}
  set ys {}
  foreach entry $flops {
    lassign [centre [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low + 1}]
  set band [expr {max($::row, int(sqrt(2.0 * $width * $height / [llength $flops]) / $::row) * $::row)}]
  set bands [expr {$height / $band + 1}]
  set reverse [expr {abs($start_y - $low) > abs($start_y - $low - $height)}]
  set keyed {}
  foreach entry $flops x $xs y $ys {
    set index [expr {($y - $low) / $band}]
    if {$reverse} {
      set index [expr {$bands - 1 - $index}]
    }
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# flops behind one clock gate follow one another, groups in the order in
# which the serpentine first meets them. A link from one gate's flops to
# another's is timed with the derates on both unshared branches, which costs
# hold buffers; inside a group the branches are shared up to the leaves.
proc by_clock_gate {order} {
  set groups [dict create]
  foreach entry $order {
    dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
  }
  return [concat {*}[dict values $groups]]
}

proc connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set port_buffer [$db findMaster $scan_port_buffer]
set total 0
dict for {chain flops} [lsort -stride 2 -integer -index 0 $members] {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  lassign [centre $in_term] in_x in_y
  set order [by_clock_gate [serpentine $flops $in_y]]

  # a chain never ends on a flop that takes data from the other clock, since
  # that flop would then drive the scan output straight from the crossing
  set last [llength $order]
  while {[incr last -1] >= 0 && [lindex $order $last 1]} {}
  if {$last < 0} {
    fail "chain $chain holds only flops that take data from the other clock"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # scan input buffer beside the pin; the functional mode does not time the
  # scan ports, so the port buffers are kept from timing repair
  set in_net [$in_term getNet]
  if {[llength [$in_net getITerms]]} {
    fail "scan_in\[$chain\] is already connected"
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {$in_x + [dbu 1.0]}] [expr {$in_y / $row * $row}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  # links: each flop shifts in what the one before it holds, inverted by QN
  set previous $buffered
  set length 0
  foreach entry $order {
    set inst [lindex $entry 0]
    connect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    incr length
  }

  # scan output: the port buffer of the RTL's constant takes the chain end
  set out_driver [net_driver [$out_term getNet]]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a buffer"
  }
  set out_buffer [$out_driver getInst]
  set tie_net [[$out_buffer findITerm A] getNet]
  connect [$out_buffer findITerm A] $previous
  $out_buffer swapMaster $port_buffer
  $out_buffer setDoNotTouch 1
  set tie [net_driver $tie_net]
  if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  set end [lindex $order end 0]
  set crossings 0
  set wire 0
  foreach entry [lrange $order 0 end-1] next [lrange $order 1 end] {
    set from [lindex $entry 0]
    set to [lindex $next 0]
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr crossings
    }
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    incr wire [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  puts [format "stitch: chain %d, %d flops, %d links between clock gate groups, %.0f um of links, ends on %s" \
    $chain $length $crossings [microns $wire] [$end getName]]
  incr total $length
}
puts "stitch: $total flops on [dict size $members] chains"

# chain list as stitched, for the shift simulation and the floorplan check
file mkdir $build_dir/stitch
set stitched [open $build_dir/stitch/${design}_chains.txt w]
puts $stitched "# chain clock scan_in scan_out flop from_other_clock, from scan_in to scan_out"
dict for {chain flops} [lsort -stride 2 -integer -index 0 $members] {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set clock [dict get $scan_chains $chain]
  set other [dict create {*}[concat {*}[lmap entry $flops {list [[lindex $entry 0] getName] [lindex $entry 1]}]]]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    puts $stitched "$chain $clock scan_in\[$chain\] scan_out\[$chain\] [$next getName] [dict get $other [$next getName]]"
    set net [[$next findITerm QN] getNet]
  }
}
close $stitched

# port buffers
# a port whose net meets logic gets a buffer beside its pin, and the cell at
# every port is kept from timing repair, which would take some buffers away.
# The clock ports get theirs from the tree.
set core [$block getCoreArea]
set added 0
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in {clk pclk}} continue
  set input [expr {[$term getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {($input || [$iterm isOutputSignal]) && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    lassign [centre $term] x y
    set x [expr {min(max($x, [$core xMin] + [dbu 1.0]), [$core xMax] - [dbu 1.0])}]
    set y [expr {min(max($y, [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
    insert_buffer -net [get_nets -of_objects [get_ports [$term getName]]] -buffer_cell $scan_port_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_net
    incr added
  }
  foreach iterm [[$term getNet] getITerms] {
    if {$input || [$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "stitch: $added port buffers added, $kept cells at ports kept"

# legal places for the port buffers, and the supplies of the new cells
global_connect
detailed_placement
check_supplies

save_stage stitch ${design}_stitched
