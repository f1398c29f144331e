# ECO on the routed top: the tree rebalanced, slew and hold repaired on
# extracted wires, and the changed nets routed again.
source $::env(PROJECT_DIR)/flow/horcajo_dps/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PARTITION_INSERTION)
source $::env(PROJECT_DIR)/flow/tcl/clock_balance.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef eco_routed.spef
foreach scene {slow fast} { read_spef -corner $scene eco_routed.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state BEFORE

# Cells and nets before the edits, to find the nets to route again: those of
# a cell that is new, moved, flipped or resized, and those whose pins changed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getNet] getName]
    }
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# The tree was balanced on placement estimates. Here the taps and the bank
# chains are moved to the partitions' registers on extracted wires, the
# chains' own delay buffers going or coming in either direction.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst }
}
set target [partition_registers $partitions $clock_insertion_ps(core_clk)]
set count [balance_chain clock_local_tap/A clock_local_delay_ {mean_clock_arrival core_clk slow} $target $balance_tolerance $delay_buffer]
puts [format "ECO partition registers %.1f ps, top registers %.1f ps, local tap %+d delay buffers" \
    $target [mean_clock_arrival core_clk slow] $count]

proc insertion_from {clock mux_pin} {
    return [expr {[mean_clock_arrival $clock slow] - [pin_arrival $mux_pin $clock]}]
}
set core_mux [iterm_name [net_driver [$block findNet $core_clock_net]]]
set ahb_mux [iterm_name [net_driver [$block findNet $ahb_clock_net]]]
set target [insertion_from core_clk $core_mux]
set count [balance_chain clock_ahb_tap/A clock_ahb_delay_ [list insertion_from hclk $ahb_mux] $target $balance_tolerance $delay_buffer 60]
puts [format "ECO from the muxes: core registers %.1f ps, AHB registers %.1f ps, AHB tap %+d delay buffers" \
    $target [insertion_from hclk $ahb_mux] $count]

set target [mean_clock_arrival core_clk slow]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_macro} continue
    set pin [iterm_name [$inst findITerm $table_clock_pin]]
    set count [balance_chain $pin clock_[string map {/ _} [$inst getName]]_delay_ [list pin_arrival $pin] $target $balance_tolerance $delay_buffer]
    puts [format "ECO %s clocked at %.1f ps against %.1f ps, %+d delay buffers" [$inst getName] [pin_arrival $pin] $target $count]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    set clock_pin [$inst findITerm $bank_clock_pin]
    set chain_start [$block findInst clock_[string map {/ _} [$inst getName]]_band]
    set partition [[[$chain_start findITerm A] getNet] getName]
    foreach other $partitions {
        if {[[[$other findITerm core_clk] getNet] getName] eq $partition} { set partition $other }
    }
    set target [expr {[pin_arrival [$partition getName]/core_clk] + $clock_insertion_ps(core_clk)}]
    set pin [iterm_name $clock_pin]
    set count [balance_chain $pin clock_[string map {/ _} [$inst getName]]_delay_ [list pin_arrival $pin] $target $balance_tolerance $delay_buffer]
    puts [format "ECO %s clocked at %.1f ps against %.1f ps, %+d delay buffers" [$inst getName] [pin_arrival $pin] $target $count]
}

# SLEW AND HOLD
# The test mode input is freed while wires are repaired, as in the flow.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin

# ROUTE
detailed_placement
check_placement -verbose
set changed {}
dict for {name state} $before {
    lassign $state location orient master nets
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] eq $location && [$inst getOrient] eq $orient
        && [[$inst getMaster] getName] eq $master} continue
    foreach net $nets { dict set changed $net 1 }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set changed $name 1 }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        dict set changed [[$iterm getNet] getName] 1
    }
}
set destroyed 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "ECO [dict size $changed] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file reports/congestion_eco.rpt
detailed_route -output_drc reports/eco_drc.rpt -or_seed 1 -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
