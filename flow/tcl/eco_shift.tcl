# Shift mode on the extracted wires of the routed top, after the last
# functional round: the first session of 5_7_eco_shift (flow/eco_shift.sh).
# It repairs shift-mode setup and hold, legalizes the changed cells, clears
# the wires of the nets that they touch and writes the database unrouted
# there; eco_shift_route.tcl then checks the functional mode and routes.
#
# Hold: the shift round ahead of the full route (eco_route.tcl) repairs on
# global-route wires, and after the rounds that follow it sign-off read
# -37.3 ps at SS and -51.9 ps at FF from u_coef to u_ahb_regs
# (make-signoff-4), where the shift clock reaches the AHB tap 160 ps after
# the local tap. Such paths join two trees that the functional mode clocks
# apart, so the delay cells cost no functional setup at 1 GHz.
#
# Setup: hresetn resets the register file synchronously, and in shift mode
# it keeps only its bound of 800 ps from the port. The functional rounds
# buffer its tree for slew without timing that mode: top-route-14 read
# -68.6 ps at SS on 73 endpoints of the tree into u_ahb_regs/staging. Its
# functional hold at FF is at least 52 ps there, and after this repair (15
# cells of the tree resized in a trial on top-route-14) 36 ps.
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PROJECT_DIR)/flow/tcl/eco_place.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# The parasitics are extracted in a session of their own: after an
# extraction in this session the router found the pins of untouched nets
# off their guides and stopped on a broken net (ahb_hwdata[0]).
foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
set ::clock_tree_built 1

proc report_state {label} {
    puts "ECO SHIFT $label"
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
# The repairs read the global route's pin positions.
global_route -start_incremental

# REPAIR
set shift_setup_margin 10            ;# ps
repair_timing -setup -setup_margin $shift_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
report_state AFTER
legalize_changed $block $before shift

# Only the nets whose pins changed, or whose cells were added or moved, lose
# their wires; the router keeps the rest.
lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "ECO SHIFT $moved cells added, moved or resized, $rerouted nets without wires"
write_db $::env(OUTPUT)
