# The falling-edge sinks of the routed top on taps of their own
# (fall_taps.tcl): one session of 5_8_eco_clock (flow/eco_clock.sh) for each
# step, each on the extraction of its input, each ending with the route of
# the nets that it changed (route_changed.tcl).
#
# STEP=split moves the sinks and gives each leaf the delay chain that brings
# it to fall_wire_allowance ahead of its tap's rising-edge sinks, with its
# new wires taken as ideal. STEP=trim reads the leaves again on the
# extraction of the split and adds whole delay buffers; it then repairs setup
# and hold in the functional mode as the last round (eco_shift_route.tcl)
# did, scan_en free for hold.
#
# Environment: STEP, INPUT, OUTPUT, SPEF, SDC, CLEAR_PINS.
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PROJECT_DIR)/flow/tcl/eco_place.tcl
source $::env(PROJECT_DIR)/flow/tcl/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/tcl/fall_taps.tcl
source $::env(PROJECT_DIR)/flow/tcl/trunk_guides.tcl
source $::env(PROJECT_DIR)/flow/tcl/keep_out.tcl
source $::env(PROJECT_DIR)/flow/tcl/route_changed.tcl

# The SRAMs' nets keep their wires in this stage: it changes none of them,
# and the route of 5_7_eco_shift laid them outside the keep-out.
proc clear_wires_at_blockages {block masters blockages layer_name} { return 0 }
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $::env(DONT_USE)
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]
set step $::env(STEP)
set label "ECO CLOCK [string toupper $step]"

foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set fall_tap_buffer BUFx8_ASAP7_75t_SL   ;# its input loads the chain's first buffer
set fall_leaf_buffer BUFx4_ASAP7_75t_SL
set fall_repeater_step 50.0          ;# um
# ps; in a trial on top-route-15's database, with the leaves balanced on
# ideal wires, the routed wires brought them 7.5 to 79.5 ps late.
set fall_wire_allowance 100.0

proc report_state {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# The falling-edge sinks of each balanced tap, and the mean of its others.
proc report_taps {label} {
    foreach {tap prefix} [balanced_taps [ord::get_db_block]] {
        set sinks [tap_sinks_by_edge $tap]
        set line [format "%s %s: %d rising-edge sinks at %.1f ps" $label $tap [llength [dict get $sinks rise]] [mean_arrival [dict get $sinks rise]]]
        foreach name [dict get $sinks fall] { append line [format ", %s %.1f" $name [active_arrival $name]] }
        puts $line
    }
}
report_state "$label BEFORE"
report_taps "$label TAP"

remove_fillers
set before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental

if {$step eq "split"} {
    set leaves {}
    foreach {tap prefix} [balanced_taps $block] {
        foreach leaf [split_fall_sinks $tap $prefix $fall_tap_buffer $fall_leaf_buffer $cts_cluster_diameter $fall_repeater_step] {
            lappend leaves $leaf $tap
        }
    }
    if {![llength $leaves]} { error "$label no balanced tap has a falling-edge sink" }
    foreach {leaf tap} $leaves {
        # The tap's rising-edge sinks, with the fall tap on its chain.
        set target [expr {[mean_arrival [dict get [tap_sinks_by_edge $tap] rise]] - $fall_wire_allowance}]
        set sinks [tree_sinks $leaf]
        set count [balance_chain $leaf/A ${leaf}_delay_ [list mean_arrival $sinks] $target $balance_tolerance $delay_buffer]
        puts [format "%s %s: %d sinks at %.1f ps against %.1f ps, %+d delay buffers" \
            $label $leaf [llength $sinks] [mean_arrival $sinks] $target $count]
    }
} elseif {$step eq "trim"} {
    set targets {}
    foreach {leaf tap} [fall_leaves $block] {
        if {![dict exists $targets $tap]} { dict set targets $tap [mean_arrival [dict get [tap_sinks_by_edge $tap] rise]] }
    }
    if {![dict size $targets]} { error "$label no fall leaf in $::env(INPUT)" }
    lassign [trim_fall_leaves $block $targets $balance_tolerance $delay_buffer] total changed
    puts "$label $changed leaves changed, $total delay buffers added"

    set func_setup_margin 3              ;# ps, as in the last round
    repair_timing -setup -setup_margin $func_setup_margin
    unset_case_analysis [get_ports scan_en]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    set_case_analysis 0 [get_ports scan_en]
} else {
    error "$label STEP is split or trim"
}
report_state "$label AFTER"
legalize_changed $block $before [string tolower $label]

lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "$label $moved cells added, moved or resized, $rerouted nets with new guides"
route_changed_nets $block $label eco_clock_$step $::env(CLEAR_PINS)
write_db $::env(OUTPUT)
