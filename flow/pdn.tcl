source flow/load.tcl

set_thread_count $thread_count
load_stage floorplan ${design}_floorplan
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps from M5 up, block pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays above M6 break the cut spacing of the kit's rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAMs: the core straps cross them on M5 and up, and drop onto their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply connectivity
# the kit gives M8 and M9 no resistance, which stops the grid analysis
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

check_supplies

foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
    fail "$net pins lie on [lsort -unique $layers], not on $supply_pin_layer alone"
  }
}

save_stage pdn ${design}_pdn
