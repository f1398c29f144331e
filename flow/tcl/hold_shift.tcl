# Hold repair in shift mode, after the tree and the functional repairs.
# In shift mode the shift clock reaches every register through the core clock
# pin, so registers that the functional mode clocks from another tree (a
# lane's rx domain) see their inputs through a longer clock path. Only this
# mode's constraints show those hold checks.
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The scan enable is freed, since the clock gates' model held at 1 passes
# only the falling edge to the gated rows and hides their scan links.
unset_case_analysis [get_ports scan_en]
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement

puts "SHIFT HOLD BEFORE"
report_worst_slack -min
report_tns -min

# Shift-only paths have ten cycles of setup, so they take a wider hold margin,
# which global routing cannot take away (scan_in[2] was 2.4 ps short at FF
# after routing with the functional margin).
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts "SHIFT HOLD AFTER"
report_worst_slack -min
report_worst_slack -max
foreach scene {slow fast} {
    report_checks -path_delay min -format end -group_path_count 5 -scenes $scene
}
report_design_area

write_db $::env(OUTPUT)
