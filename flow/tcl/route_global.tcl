source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
# The hold buffers are barred with the other xp cells at synthesis, and freed
# here so that hold repair needs fewer cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# The test mode net is freed from its case analysis while wires are repaired,
# as at placement, and long wires from the partitions' pins are buffered by
# length, since their views give no capacitance limit.
proc repair_wires {report} {
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -global_routing
    repair_design -max_wire_length $::max_wire_length
    set_case_analysis 0 [get_ports test_mode]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file reports/$report.rpt
}
repair_wires congestion_repair_design

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_timing.rpt

# Hold buffers on long wires broke the slew limit (hold12006 at 414 ps at the
# top), so wires are repaired once more, and hold after them.
repair_wires congestion_repair_design_2
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file reports/congestion_repair_timing_2.rpt

check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
    report_checks -path_delay max -format end -group_path_count 5 -scenes $scene
    report_checks -path_delay min -format end -group_path_count 5 -scenes $scene
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The band tree's guides (top only: the lane has no band tree).
if {[info exists trunk_buffer]} {
    source $::env(PROJECT_DIR)/flow/tcl/trunk_guides.tcl
    pin_trunk_guides
}
write_db $::env(OUTPUT)
