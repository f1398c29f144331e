# 5_9_trunk_route: the nets of the clock trunk and the band tree back on the
# clock layers. The trunk's repeaters reach each other on M6 at double
# spacing (cts_top.tcl); a detailed route of an ECO stage can rip such a net
# up and route it on the signal layers: after the second route of
# 5_8_eco_clock the three nets from the mux along the north edge ran 87 to
# 99 um on M2 and M4 with their M6 guides unchanged, and the drop came 27 ps
# later. Each such net with more than low_limit um of wire below
# min_clock_layer loses its wires and is routed again from its guides, and
# the stage fails if one is still there after the route.
#
# The route moves signal wires too: after 5_8_eco_clock the path from
# m_axis_tready to u_merge/m_axis_tvalid read -2.48 ps at SS on the flow's
# extraction, where the stage had repaired it to +5.8 ps before its route.
# Setup and hold are repaired here on the extraction of the input, as in
# the last round (eco_shift_route.tcl), scan_en free for hold.
# Environment: INPUT, OUTPUT, SPEF, SDC, CLEAR_PINS (route_changed.tcl).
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
set low_limit 10.0                   ;# um

foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
proc report_state {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# The SRAMs' nets keep their wires: this stage changes none of them.
proc clear_wires_at_blockages {block masters blockages layer_name} { return 0 }

# Wire length in um of a net on the layers below the named one.
proc wire_below {net layer_name} {
    set tech [[ord::get_db] getTech]
    set limit [[$tech findLayer $layer_name] getRoutingLevel]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    set level 0
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            set level [[$decoder getLayer] getRoutingLevel]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $last] && $level < $limit} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The nets that the tree stage gives the double spacing.
proc trunk_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(trunk_[0-9]+|trunk_centre|quarter_[0-9]+|eighth_[0-9]+|pin_.+)$} [$inst getName]]} continue
        lappend nets [[$inst findITerm Y] getNet]
    }
    return $nets
}

proc low_nets {block label} {
    set low {}
    foreach net [trunk_nets $block] {
        set length [wire_below $net $::min_clock_layer]
        if {$length > $::low_limit} {
            lappend low [$net getName]
            puts [format "%s %s: %.1f um below %s" $label [$net getName] $length $::min_clock_layer]
        }
    }
    return $low
}

report_state "TRUNK ROUTE BEFORE"
remove_fillers
set before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental

set func_setup_margin 3              ;# ps, as in the last round
repair_timing -setup -setup_margin $func_setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
report_state "TRUNK ROUTE AFTER REPAIR"
legalize_changed $block $before "trunk route"
lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "TRUNK ROUTE $moved cells added, moved or resized, $rerouted nets with new guides"

set low [low_nets $block "TRUNK ROUTE BEFORE"]
foreach name $low {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "TRUNK ROUTE [llength $low] nets of [llength [trunk_nets $block]] lose their wires"
route_changed_nets $block "TRUNK ROUTE" trunk_route $::env(CLEAR_PINS)
set low [low_nets $block "TRUNK ROUTE AFTER"]
if {[llength $low]} { error "TRUNK ROUTE still below $min_clock_layer after the route: [join $low {, }]" }
write_db $::env(OUTPUT)
