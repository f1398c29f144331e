# The top's tree rebalanced on global-route parasitics, and slew and hold
# repaired once more, ahead of detailed routing.
source $::env(PROJECT_DIR)/flow/horcajo_dps/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PARTITION_INSERTION)
source $::env(PROJECT_DIR)/flow/tcl/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/tcl/trunk_guides.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc report_state {label} {
    puts "BALANCE $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state BEFORE

# The detailed placer is set up first: insert_buffer -location legalizes
# through it, and stops with a floating-point exception without it.
detailed_placement

# CLOCK BALANCE
# The tree was balanced on placement estimates. Here the far, local and AHB
# taps are moved to the partitions' registers on routed wires, their delay
# buffers going or coming in either direction.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst }
}
set target [partition_registers $partitions $clock_insertion_ps(core_clk)]
foreach inst [$block getInsts] {
    set tap [$inst getName]
    if {![regexp {^clock_far_tap_[0-9]+$} $tap]} continue
    set count [balance_chain $tap/A ${tap}_delay_ [list tree_mean_arrival $tap] $target $balance_tolerance $delay_buffer]
    puts [format "BALANCE %s: sinks at %.1f ps against the partitions' registers at %.1f ps, %+d delay buffers" \
        $tap [tree_mean_arrival $tap] $target $count]
}
set count [balance_chain clock_local_tap/A clock_local_delay_ {mean_clock_arrival core_clk slow} $target $balance_tolerance $delay_buffer]
puts [format "BALANCE partition registers %.1f ps, top registers %.1f ps, local tap %+d delay buffers" \
    $target [mean_clock_arrival core_clk slow] $count]

proc insertion_from {clock mux_pin} {
    return [expr {[mean_clock_arrival $clock slow] - [pin_arrival $mux_pin $clock]}]
}
set core_mux [iterm_name [net_driver [$block findNet $core_clock_net]]]
set ahb_mux [iterm_name [net_driver [$block findNet $ahb_clock_net]]]
set target [insertion_from core_clk $core_mux]
set count [balance_chain clock_ahb_tap/A clock_ahb_delay_ [list insertion_from hclk $ahb_mux] $target $balance_tolerance $delay_buffer 60]
puts [format "BALANCE from the muxes: core registers %.1f ps, AHB registers %.1f ps, AHB tap %+d delay buffers" \
    $target [insertion_from hclk $ahb_mux] $count]

# The table and the banks keep the chains of the tree stage.

# SLEW AND HOLD
# The test mode input is freed while wires are repaired, as in the flow.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin

# ROUTE
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_balance.rpt
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_state AFTER

pin_trunk_guides
write_db $::env(OUTPUT)
