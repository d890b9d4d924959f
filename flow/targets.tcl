set target_utilization {0.45 0.75}
set target_region_utilization {0.20 0.85}
set target_channel_cells {BUF* INV* HB* ICG*}
set target_channel_utilization 0.25
set target_macro_orientations {R0 MY}
set target_top_signal_layer M7
set target_clock_pin_tolerance 2.0
set target_centre_tolerance 8.0
set target_slvt_cells *_ASAP7_75t_SL
set target_slvt_share 0.35
