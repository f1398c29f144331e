# Shift-mode hold on the extracted wires of the routed top, after the last
# functional round. The shift round ahead of the full route (eco_route.tcl)
# repairs on global-route wires, and after the rounds that follow it
# sign-off read -37.3 ps at SS and -51.9 ps at FF from u_coef to u_ahb_regs
# (make-signoff-4), where the shift clock reaches the AHB tap 160 ps after
# the local tap. Such paths join two trees that the functional mode clocks
# apart, so the delay cells cost no functional setup at 1 GHz. The final
# stage reports the functional slack.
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
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]

# The parasitics are extracted in a session of their own: after an
# extraction in this session the router found the pins of untouched nets
# off their guides and stopped on a broken net (ahb_hwdata[0]).
foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
set ::clock_tree_built 1

proc report_state {label} {
    puts "ECO SHIFT HOLD $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_state BEFORE

remove_fillers
set before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental
legalize_changed $block $before setup

# REPAIR
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
report_state AFTER
legalize_changed $block $before shift

# ROUTING
# Only the nets whose pins changed, or whose cells were added or moved, lose
# their wires; the router keeps the rest.
lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "ECO SHIFT HOLD $moved cells added, moved or resized, $rerouted nets with new guides"
global_route -end_incremental -congestion_report_file reports/congestion_eco_shift_hold.rpt
pin_trunk_guides 1
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc reports/eco_shift_hold_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file reports/eco_shift_hold_antennas.rpt

write_db $::env(OUTPUT)
