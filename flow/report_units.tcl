source flow/load.tcl

# cells and flops by unit, from a netlist that keeps the hierarchy
read_kit
read_verilog $::env(UNITS_NETLIST)
link_design -hier $design
set block [ord::get_db_block]

proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc count {module} {
  set cells 0
  set flops 0
  set area 0.0
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    incr cells
    incr flops [is_flop $master]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach child [$module getChildren] {
    lassign [count [$child getMaster]] child_cells child_flops child_area
    incr cells $child_cells
    incr flops $child_flops
    set area [expr {$area + $child_area}]
  }
  return [list $cells $flops $area]
}

set rows {}
set top [$block getTopModule]
foreach child [$top getChildren] {
  lappend rows [list [$child getName] [[$child getMaster] getName] {*}[count [$child getMaster]]]
}
set own [list 0 0 0.0]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  lset own 0 [expr {[lindex $own 0] + 1}]
  lset own 1 [expr {[lindex $own 1] + [is_flop $master]}]
  lset own 2 [expr {[lindex $own 2] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lappend rows [list top $design {*}$own]

set file [open $::env(UNITS_REPORT) w]
puts $file [format "%-24s %-24s %8s %8s %10s" instance module cells flops area_um2]
set total {0 0 0.0}
foreach row [lsort -index 0 $rows] {
  puts $file [format "%-24s %-24s %8d %8d %10.1f" {*}$row]
  set total [list [expr {[lindex $total 0] + [lindex $row 2]}] [expr {[lindex $total 1] + [lindex $row 3]}] \
    [expr {[lindex $total 2] + [lindex $row 4]}]]
}
puts $file [format "%-24s %-24s %8d %8d %10.1f" total "" {*}$total]
close $file
