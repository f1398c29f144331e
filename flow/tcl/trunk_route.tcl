# 5_9_trunk_route: the nets of the clock trunk and the band tree back on the
# clock layers. The trunk's repeaters reach each other on M6 at double
# spacing (cts_top.tcl); a detailed route of an ECO stage can rip such a net
# up and route it on the signal layers: after the second route of
# 5_8_eco_clock the three nets from the mux along the north edge ran 87 to
# 99 um on M2 and M4 with their M6 guides unchanged, and the drop came 27 ps
# later. Each such net with more than low_limit um of wire below
# min_clock_layer loses its wires and is routed again from its guides, and
# the stage fails if one is still there after the route.
# Environment: INPUT, OUTPUT, CLEAR_PINS (route_changed.tcl).
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/trunk_guides.tcl
source $::env(PROJECT_DIR)/flow/tcl/keep_out.tcl
source $::env(PROJECT_DIR)/flow/tcl/route_changed.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
file mkdir reports
set block [ord::get_db_block]
set low_limit 10.0                   ;# um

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

remove_fillers
global_route -start_incremental
set low [low_nets $block "TRUNK ROUTE BEFORE"]
foreach name $low { odb::dbWire_destroy [[$block findNet $name] getWire] }
puts "TRUNK ROUTE [llength $low] nets of [llength [trunk_nets $block]] lose their wires"
route_changed_nets $block "TRUNK ROUTE" trunk_route $::env(CLEAR_PINS)
set low [low_nets $block "TRUNK ROUTE AFTER"]
if {[llength $low]} { error "TRUNK ROUTE still below $min_clock_layer after the route: [join $low {, }]" }
write_db $::env(OUTPUT)
