# Shift-mode hold repairs after the functional ECO, then the whole design
# routed again: global routing from scratch, every wire removed, and a full
# detailed route. A detailed route over the old wires, with only the changed
# nets removed, rose past 800,000 violations in its first pass.
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PROJECT_DIR)/flow/tcl/eco_place.tcl
source $::env(PROJECT_DIR)/flow/tcl/trunk_guides.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
# The hold buffers are barred with the other xp cells, and freed for hold
# repair alone: freed during wire repair, HB1xp67 was taken as a wire buffer
# (top-route-8).
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file reports/congestion_eco.rpt -verbose
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "ECO SHIFT BEFORE"
report_worst_slack -max
report_worst_slack -min

# SHIFT HOLD
# Global routing runs again in full once the new cells are placed, since an
# incremental round kept the other nets' routes and ended congested.
set before [placement_state $block]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
legalize_changed $block $before shift
global_route -congestion_iterations 50 -congestion_report_file reports/congestion_eco_shift.rpt -verbose
estimate_parasitics -global_routing
puts "ECO SHIFT AFTER"
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
pin_trunk_guides
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc reports/eco_route_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file reports/eco_antennas.rpt

write_db $::env(OUTPUT)
