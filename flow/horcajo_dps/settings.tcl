# FLOORPLAN
# From south to north: strip, partition row, band, bank row, north margin.
set top_channel 10.0                 ;# between partitions
set top_edge 1.0                     ;# west and east of the partition row
set top_strip 10.0                   ;# south of the partition row
set top_band 10.0                    ;# between the partition row and the bank row
set top_north_margin 4.0             ;# above the bank row
set core_margin_x 0.216              ;# keeps the M1 and M2 rails off the die edge
set core_margin_y 0.54
set partition_master dps_lane
set bank_macro fakeram_256x128
set bank_clock_pin clk
set table_macro fakeram7_64x256
set table_clock_pin clk
set table_gap 1.782                  ;# from the west bank's edge, 33 sites
set macro_orients {{dps_lane R0} {fakeram_256x128 MY} {fakeram7_64x256 MY}}
set macro_count 17
set macro_halo 2.0                   ;# rows are cut this far from every macro
set partition_gap_limit 12.0
set entry_cells {u_clock_entry/u_*clock_mux/*}
set entry_region 30.0                ;# um square at the northeast corner

# PINS
# Lane ports under their own partition, AHB-Lite on the east edge, the stream,
# scan and the clock entry on the north edge with the entry at its east end.
set pin_edge_rules {
    {rx_clk* south} {rx_rst_n* south} {lane* south}
    {ahb_* east} {hclk east} {hresetn east} {irq east}
    {* north}
}
set pin_layers {south M5 north M5 east M4}
set pin_spacing_tracks 2
set entry_pins {core_clk scan_clk core_rst_n test_mode scan_en}
set entry_span 20.0                  ;# um of the north edge at the northeast corner

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set power_pin_layer M9

# SCAN
set scan_chain_count 8
set partition_clock_pin core_clk
set scan_flop_master SDFHx1_ASAP7_75t
set lockup_master DLLx1_ASAP7_75t
set scan_lockup_flavour L
set sync_first_stage {*sync*/stage1$*}
set scan_band 5.4                    ;# um, height of one serpentine band
set scan_tree_ignore {test_mode}     ;# clock mux select, not a clock source

# PLACEMENT
set place_density 0.50
set min_routing_layer M2
set max_wire_length 150              ;# um, for repair_design
set max_routing_layer M7

# CLOCK TREE
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}  ;# SLVT, so the local tree keeps within the insertion limit
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
set cts_cluster_diameter 25          ;# um, leaf cluster span
set route_slew_margin 15             ;# percent, slew repair ahead of detailed routing; extraction left 456 ps against 320
set hold_margin 5                    ;# ps, covers the flat timing's extra hold pessimism
set shift_hold_margin 20             ;# ps, hold repair in shift mode, on scan and input paths with wide setup slack

# ROUTING
set min_clock_layer M5                ;# so the trunk runs on M6 and M7; on M4 and up it took M4 single width
set route_adjustment 0.25
set fill_cells {}                    ;# every flavour, since the fill follows each row's implant
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# TRUNK
set trunk_buffer BUFx16f_ASAP7_75t_SL      ;# LVT repeaters left the partition pins at 391 ps
set trunk_step 120.0                 ;# um between repeaters, on M6 at double width (38 ps a stage at 80 um on M4)
set local_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10.0           ;# ps
set ahb_reset_sync {u_clock_entry/u_ahb_reset_sync/*}  ;# moved to the AHB registers before the tree
set ahb_sink_radius 120.0            ;# um from the AHB registers' centroid, beyond which a register moves to it
set core_clock_net core_clock
set ahb_clock_net ahb_clock
