# The second session of 5_7_eco_shift (flow/eco_shift.sh): the functional
# mode on the same extracted wires, after the shift repairs of
# eco_shift.tcl, then the route of every net without wires.
#
# The full route of 5_5_eco_final moves wires after its repairs: on
# top-route-14's extraction of 5_6_flat_eco the functional setup read
# -0.4 ps at SS (u_frame_seq/have[5] to expected_tag[3]), where the stage
# had repaired to +2.3 ps on its own extraction before the route. Setup and
# hold are repaired here with the margins of the earlier rounds.
#
# Environment: CLEAR_PINS, the file of pins whose nets lose their wires as
# well (route_changed.tcl).
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PROJECT_DIR)/flow/tcl/eco_place.tcl
source $::env(PROJECT_DIR)/flow/tcl/trunk_guides.tcl
source $::env(PROJECT_DIR)/flow/tcl/keep_out.tcl
source $::env(PROJECT_DIR)/flow/tcl/route_changed.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]

foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
set ::clock_tree_built 1

proc report_state {label} {
    puts "ECO SHIFT FUNC $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_state BEFORE

set before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental

# REPAIR
set func_setup_margin 3              ;# ps, as in the first round
repair_timing -setup -setup_margin $func_setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
report_state AFTER
legalize_changed $block $before func

# ROUTING
lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "ECO SHIFT FUNC $moved cells added, moved or resized, $rerouted nets with new guides"
route_changed_nets $block "ECO SHIFT FUNC" eco_shift $::env(CLEAR_PINS)

write_db $::env(OUTPUT)
