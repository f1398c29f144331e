# The last round on the routed database. The ECO's full route moves wires,
# and its misses are found only on them: in top-route-6, hold -2.1 ps at FF
# on two endpoints and two pins over the slew limit. Here they are repaired
# on extracted wires. Global routing is incremental, so that only the nets
# whose pins changed or moved get new guides; detailed routing then starts
# again from every guide, since over the old wires its first pass stood at
# 212,465 violations a fifth of the way through (trial on top-route-6),
# against 6,014 at the end of a first pass from no wires.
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

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef eco_final.spef
foreach scene {slow fast} { read_spef -corner $scene eco_final.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc report_state {label} {
    puts "ECO FINAL $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state BEFORE

remove_fillers
set before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental
legalize_changed $block $before setup

# REPAIRS
# As in the first round: clock slew beside the registers, wire repair with
# the test mode free, setup, and hold with the scan enable free.
set clock_slew_limit 60               ;# ps at SS, where sign-off allows 60 at TT
set eco_slew_margin 5                 ;# percent
fix_clock_slew $block $clock_slew_limit $local_buffer clock_slew_final_
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup

# The lane's timing view reads hold at the banks' write data about 12 ps
# better than flat timing (top-route-6 at FF: +7.5 ps in this repair, -4.9 ps
# in flat-timing at u_bank5/u_sram/wd_in[73], in both modes). The bank clock
# pins, which capture from the partitions, take that much more hold
# uncertainty in this repair alone; the sign-off constraints are unchanged.
set bank_hold_extra 15                ;# ps, over the SDC's 10 ps
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro} { lappend bank_clocks [$inst getName]/clk }
}
if {![llength $bank_clocks]} { error "ECO FINAL no $bank_macro instance" }
set_clock_uncertainty -hold [expr {10 + $bank_hold_extra}] [get_pins $bank_clocks]
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
report_state AFTER
legalize_changed $block $before final

# ROUTING
# Nets whose pins changed, or whose cells were added, moved or resized, get
# new guides.
lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "ECO FINAL $moved cells added, moved or resized, $rerouted nets with new guides"
global_route -end_incremental -congestion_report_file reports/congestion_eco_final.rpt
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
pin_trunk_guides
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc reports/eco_final_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file reports/eco_final_antennas.rpt

write_db $::env(OUTPUT)
