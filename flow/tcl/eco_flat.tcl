# One round of repairs on the routed top, driven by flat timing across the
# partition pins. The top's other stages time each lane by its timing view,
# which has one setup and hold value for each input at zero input transition
# and one arc for each output, and leaves out the derates. Flat, with the
# lanes' netlists and parasitics (flat_paths.tcl), the top-route-7 database
# missed setup by 30.0 ps at four lane inputs whose top wires arrived with
# 155 to 225 ps of slew, and hold by up to 18.3 ps at top registers beside
# the lane outputs, where the view read +5.8 ps. This round repairs exactly
# the paths that flat timing lists (PATHS), at the top's side of the pin:
#   hold: delay cells at the top register's input, or at the lane pin for a
#         lane register, until the view's hold slack there has risen by the
#         flat shortfall, and no further than the view's setup slack allows;
#   setup into a lane: where the top wire to the lane's first cell takes
#         over 20 ps, a buffer half-way along it, so that the pin's edge is
#         sharp. A pin on a short wire, or behind such a buffer already, is
#         listed and left: a buffer on a short wire added more delay than the
#         sharper edge saved (-3.6 ps from +9.9 ps at u_lane3/scan_in[0], in
#         a trial on top-route-7), and the half-way buffer at
#         u_lane7/coef_data[233] sized up one step took it from +4.1 ps to
#         -6.0 ps (top-route-9), since the larger input loads the long wire.
# The view is used only to measure each change; flat_paths.tcl judges the
# result on extracted wires after routing.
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
file mkdir reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ROUND)

foreach scene {slow fast} { read_spef -corner $scene $::env(SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set ::flat_paths {}
foreach file $::env(PATHS) { source $file }

# TARGETS
set flat_setup_target $::env(SETUP_MARGIN)   ;# ps of flat setup slack
set flat_hold_target $::env(HOLD_MARGIN)     ;# ps of flat hold slack
# A delay cell may take the view's setup slack at its pin down to this much:
# the view read setup 73 ps better than flat at u_lane7/seq_sol, and 24 ps
# better at hold at u_merge/data_in[203].
set view_setup_floor(top) 40.0       ;# ps, at a top register
set view_setup_floor(lane) 100.0     ;# ps, at a lane pin
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set max_hold_cells 6                 ;# a pin
set setup_buffer BUFx6f_ASAP7_75t_L
set long_wire 20.0                   ;# ps from the top's driver to the lane's first cell

proc lane_of {name} {
    if {[regexp {^(u_lane[0-7])/} $name -> lane]} { return $lane }
    return ""
}

proc pin_slack {name side} {
    return [get_property [get_pins $name] slack_$side]
}

proc find_iterm {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "FLAT ECO no pin $name" }
    return [sta::sta_to_db_pin $pin]
}

proc pin_location {name} {
    set iterm [find_iterm $name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# The lane pins where a path enters the lane of its endpoint.
proc entry_pins {path} {
    set lane [lane_of [dict get $path endpoint]]
    set pins {}
    foreach crossing [dict get $path crossings] {
        lassign $crossing top_pin lane_pins crossing_lane direction
        if {$direction eq "in" && $crossing_lane eq $lane} { set pins $lane_pins }
    }
    return $pins
}

# The wire delay of the crossing into the lane of a path's endpoint.
proc entry_wire {path} {
    set lane [lane_of [dict get $path endpoint]]
    set wire 0.0
    foreach crossing [dict get $path crossings] {
        lassign $crossing top_pin lane_pins crossing_lane direction delay
        if {$direction eq "in" && $crossing_lane eq $lane} { set wire $delay }
    }
    return $wire
}

# NEEDS
# The largest shortfall at each pin where the top can act, over modes and
# corners.
set hold_needs {}
set setup_needs {}
set entry_wires {}
foreach path $::flat_paths {
    set slack [dict get $path slack]
    set endpoint [dict get $path endpoint]
    if {[dict get $path check] eq "hold"} {
        set need [expr {$flat_hold_target - $slack}]
        set pins [expr {[lane_of $endpoint] eq "" ? [list $endpoint] : [entry_pins $path]}]
        set needs_var hold_needs
    } else {
        set need [expr {$flat_setup_target - $slack}]
        if {[lane_of $endpoint] eq ""} {
            puts "FLAT ECO setup [format %.1f $slack] ps at top register $endpoint: no repair here"
            continue
        }
        set pins [entry_pins $path]
        set needs_var setup_needs
        foreach pin $pins {
            if {![dict exists $entry_wires $pin] || [dict get $entry_wires $pin] < [entry_wire $path]} {
                dict set entry_wires $pin [entry_wire $path]
            }
        }
    }
    if {![llength $pins]} {
        puts "FLAT ECO [dict get $path check] [format %.1f $slack] ps at $endpoint: no entry pin found"
        continue
    }
    foreach pin $pins {
        if {![dict exists [set $needs_var] $pin] || [dict get [set $needs_var] $pin] < $need} {
            dict set $needs_var $pin $need
        }
    }
}
puts "FLAT ECO round $round: [dict size $hold_needs] pins short of hold, [dict size $setup_needs] short of setup"

remove_fillers
set before [placement_state $block]
set pins_before [net_pins $block]
global_route -start_incremental
legalize_changed $block $before setup

# SETUP
set fixes 0
dict for {pin need} $setup_needs {
    set net [[find_iterm $pin] getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { puts "FLAT ECO setup at $pin: no driving cell"; continue }
    set master [[$driver getMaster] getName]
    set wire [dict get $entry_wires $pin]
    if {[string match flat_setup_* [$driver getName]] || $wire <= $long_wire} {
        puts "FLAT ECO setup [format %.1f $need] ps short at $pin: wire [format %.1f $wire] ps after [$driver getName] ($master), left"
        continue
    }
    lassign [pin_location $pin] pin_x pin_y
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set x [expr {($pin_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($pin_y + $driver_y) / 2.0 / $dbu}]
    set name flat_setup_${round}_[incr fixes]
    insert_buffer -buffer_cell $setup_buffer -load_pins [get_pins $pin] -buffer_name $name \
        -net_name ${name}_net -location [list $x $y]
    puts "FLAT ECO setup [format %.1f $need] ps short at $pin: wire [format %.1f $wire] ps, $name at ([format %.1f $x], [format %.1f $y]) after $master"
}

# HOLD
# Delay cells go in one at a time at the pin, each measured on the view, the
# next one larger while a larger step is still needed.
set unmet {}
set cells_added 0
dict for {pin need} $hold_needs {
    set kind [expr {[lane_of $pin] eq "" ? "top" : "lane"}]
    set hold_before [pin_slack $pin min]
    set location [pin_location $pin]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set gain 0.0
    set count 0
    set index 0
    while {$gain < $need && $count < $max_hold_cells} {
        set name flat_hold_${round}_[incr cells_added]
        insert_buffer -buffer_cell [lindex $hold_cells $index] -load_pins [get_pins $pin] -buffer_name $name \
            -net_name ${name}_net -location $location
        incr count
        set step [expr {[pin_slack $pin min] - $hold_before - $gain}]
        set gain [expr {$gain + $step}]
        if {[pin_slack $pin max] < $view_setup_floor($kind)} {
            remove_buffers $name
            set gain [expr {$gain - $step}]
            lappend unmet $pin
            puts "FLAT ECO hold at $pin: $name would take the view's setup slack under $view_setup_floor($kind) ps, taken out"
            break
        }
        if {$need - $gain > $step && $index < [llength $hold_cells] - 1} { incr index }
    }
    puts "FLAT ECO hold [format %.1f $need] ps short at $pin: $count delay cells, view hold [format %.1f $hold_before] -> [format %.1f [pin_slack $pin min]] ps, view setup [format %.1f [pin_slack $pin max]] ps"
    if {$gain < $need && [lsearch -exact $unmet $pin] < 0} { lappend unmet $pin }
}
puts "FLAT ECO round $round: [llength $unmet] pins left short of hold: $unmet"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
legalize_changed $block $before flat

# ROUTING
# Only the nets whose pins changed, or whose cells were added, moved or
# resized, lose their wires and get new guides; the router keeps the rest.
lassign [clear_changed_wires $block $before $pins_before] moved rerouted
puts "FLAT ECO $moved cells added, moved or resized, $rerouted nets with new guides"
global_route -end_incremental -congestion_report_file reports/congestion_flat_$round.rpt
pin_trunk_guides 1
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc reports/flat_${round}_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file reports/flat_${round}_antennas.rpt

write_db $::env(OUTPUT)
