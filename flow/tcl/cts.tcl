source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $::env(DONT_USE)
# The hold buffers are barred with the other xp cells at synthesis, and freed
# here so that hold repair needs fewer cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# CLOCK TREE
# The scan enable stays free while the tree and the repairs run, so that shift
# paths get their hold fixes too.
unset_case_analysis [get_ports scan_en]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_design_area

write_db $::env(OUTPUT)
