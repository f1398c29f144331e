# FLOORPLAN
set utilization 0.58                 ;# cells with scan flops, over the core
set utilization_below 1.0            ;# points allowed once placed
set utilization_above 6.0            ;# repair buffers and lockup latches
set macro_count 0
set macro_orients {}
set macro_halo 0
set partition_master ""
set core_margin_x 0.216              ;# keeps the M1 and M2 rails, and their pins, off the die edge
set core_margin_y 0.54               ;# two rows, keeps the M5 straps off the pin edges
set top_aspect 3.0                   ;# width over height of the slice
set top_channel 10.0                 ;# between partitions
set top_edge 1.0                     ;# west and east of the partition row
set top_strip 10.0                   ;# south of the partition row
set top_band 10.0                    ;# between the partition row and the bank row
set top_north_margin 4.0             ;# above the bank row
set bank_macro fakeram_256x128

# PINS
# West to east on the north edge: bank, control, coefficients.
set pin_layer M5
set pin_spacing_tracks 2
set pin_edge_rules {{rx_clk south} {rx_rst_n south} {lane_data* south} {lane_ctrl south} {* north}}
set pin_layers {south M5 north M5}
set north_pin_groups {
    {bank_*}
    {core_clk core_rst_n test_mode scan_en scan_in* scan_out* seq_* res_*}
    {coef_*}
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set power_pin_layer M6

# SCAN
set scan_chain_count 4
set scan_flop_master SDFHx1_ASAP7_75t
set lockup_master DLLx1_ASAP7_75t
set scan_lockup_flavour L
set sync_first_stage {*sync*/stage1$*}
set scan_band 5.4                    ;# um, height of one serpentine band
set scan_tree_ignore {test_mode}     ;# clock mux select, not a clock source

# PLACEMENT
set place_density 0.68
set min_routing_layer M2
set max_wire_length 150              ;# um, for repair_design
set max_routing_layer M6

# CLOCK TREE
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}  ;# SLVT, for the flat insertion limit across both levels
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5                ;# 19 ohm/um, against 51 in the platform's estimate
set hold_margin 10                   ;# ps, covers the flat timing's extra hold (4 to 6 ps worse than the lane alone)
set shift_hold_margin 10             ;# ps, as in functional mode; at 20 every scan link within a leaf (16 ps of slack at FF) took a buffer

# ROUTING
set min_clock_layer M4
set route_adjustment 0.25            ;# share of each layer's tracks held back in global routing
set fill_cells {}                    ;# every flavour, since the fill follows each row's implant
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}
