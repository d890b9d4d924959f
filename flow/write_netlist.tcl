source flow/load.tcl

set netlist_file [expr {[info exists ::env(NETLIST_FILE)] ? $::env(NETLIST_FILE) : "$build_dir/place/${design}_placed.v"}]

load_stage place ${design}_placed

# taps carry no logic and have no timing view
write_verilog -remove_cells [list $tap_cell] $netlist_file
