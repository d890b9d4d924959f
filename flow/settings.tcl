# kit
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]

set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set thread_count 8

# design
set design amc
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/amc"}]
set func_sdc constraints/amc_func.sdc
set sram_masters {fakeram_256x128 fakeram_256x64}

# floorplan
# core width and height in um, fixed at RTL freeze: 54% of the frozen
# netlist's cells, scan swap and SRAMs at 1.6:1 (die 265.518 x 167.670 um,
# 44,519 um2), so that a later RTL change does not move the outline; empty
# derives them from the synthesized area at core_utilization
set core_size {261.198 163.350}
# the start utilization that sized the core
set core_utilization 0.54
set core_aspect 1.6
# a multiple of the row height and of the M4 pitch, so SRAM pins land on tracks
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set sram_channel 12.0
set sram_halo 2.0
# stacked SRAMs stand apart, or a pin at the lower edge of the upper one has no
# room from the obstruction of the one below; a multiple of the row height and
# the M4 pitch, like the margin
set sram_stack_gap 2.16
set pin_order_file flow/pin_order.txt
set north_pin_layer M5
set west_pin_layer M4
set pin_length 0.4
set pin_group_gap 2.0
set north_pin_inset 2.0
set west_pin_pitch 0.288
set west_pin_floor 2.0
set clock_pin {clk 110.0}
set tap_distance 25
set west_strip_width 40.0

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
set strap_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set strap_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m7_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set supply_pin_layer M9
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable scan_en
set scan_chains {
  0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 pclk
}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
# the gated netlist fills 53.6% of the frozen core; a target density just
# above that spreads the logic over the whole core, where 0.70 packed it
# east and left the west strip at 7.9%
set place_density 0.55
set place_pad 1
# the pclk end of the APB bridge, held within this reach of the APB pins
set apb_instances {^u_(apb|rst_apb)\.}
set apb_region_reach 12.0

# scan stitching
set scan_chain_file $build_dir/scan/${design}_chains.txt
set scan_port_buffer BUFx4_ASAP7_75t_L

# register copies
set copy_targets {u_xbar.* g_lane*}
set copy_fanout 32
set copy_inverter INVx2_ASAP7_75t_L
# clock gates whose enables take the core reset, so that copies behind them
# load one value in reset
set copy_gated_open {^(u_xbar\.g_info\\?\[[0-9]+\\?\]\.u_info_gate|g_lane\\?\[[0-9]+\\?\]\.u_lane\.u_gate|u_seq\.u_state_gate)\.}

# corners and modes
set shift_sdc constraints/amc_shift.sdc
# the SRAM views have no corner of their own, so both corners read the same ones
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# clock trees
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set sram_gate_cell ICGx4_ASAP7_75t_L
# SRAM clock pin arrival less the flop mean at SS, in ps, and how far a tap's
# driver may miss the arrival it is chosen for
set sram_clock_offset -15
set sram_tap_tolerance 8
# core clock trunk: buffers from the west pin east to the centre, at the pin's height
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_pitch 44.0
set setup_margin 5
# hold margins in ps over the constraints' 8 ps uncertainty, by repair stage
# and endpoint class, each from the drift of its class between that stage's
# parasitics and the timing of the routed layout; SRAM inputs also keep the
# 15 ps floor that their typical-only views with a flat 50 ps hold time call for
set hold_uncertainty 8
set sram_hold_floor 15
set cts_hold_margin 5
set cts_sram_hold_margin 31
set route_hold_margin 3
set route_sram_hold_margin 26

# routing
# global routing keeps more room on the crowded lower layers, which the
# detailed router needs for pin access. M4 and M6 hold no cell pins and keep
# none: at 10% and then 5% on M4 the one overflow left was a horizontal track
# over the crossbar at the core centre, one track over the reserve with the
# tracks themselves free, and the detailed router had cleared that area with
# no violations when it was given the room; at 5% on M6 a fresh route after
# the repairs left one track over the reserve beside the west pin edge of an
# SRAM, with the tracks free.
set route_adjustments {M2 0.25 M3 0.1 M4 0.0 M5 0.1 M6 0.0 M7 0.1}
# over the SRAMs, where the release 1.5 netlist left one M2 edge one track over
# the reserve with its tracks free
set macro_route_adjustments {M2 0.0}
set route_iterations 100
set route_time_limit 5400
set route_antenna_margin 10

# post-route repair
# slack in ps that the repair on extracted parasitics aims at, the sign-off bar
# of 0 plus the amount by which this timing read a layout better than sign-off
# did: hold 0.7 ps at FF on the release 1.2 layout, and 1.0 ps on the first
# layout of release 1.6 (1.1 ps here against 0.1 ps at sign-off, on
# u_temporal.assembly_l1[12] to u_temporal.out_l1[12]); setup read 8.0 ps
# worse on release 1.2 and keeps the bar
set post_route_hold_target 2
set post_route_setup_target 0

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules
