# Paths across the partition pins, timed flat: the top's netlist and
# parasitics with every lane's netlist and parasitics under its instance, at
# one corner and in one mode (sta, one session each). Writes the paths whose
# slack is under the margins as a Tcl list for eco_flat.tcl.
#
# Environment: the inputs of scripts/sta_design.tcl (PROJECT_DIR, DESIGN,
# CORNER, MODE, LANE_NETLIST, LANE_PARASITICS, TOP_NETLIST, TOP_PARASITICS),
# SETUP_MARGIN and HOLD_MARGIN in ps, and OUT, the file to write.
source $::env(PROJECT_DIR)/scripts/sta_design.tcl

proc lane_of {name} {
    if {[regexp {^(u_lane[0-7])/} $name -> lane]} { return $lane }
    return ""
}

# The lane pins on the top net that a top pin drives.
proc lane_pins_on_net {top_pin lane} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $top_pin]]] {
        set name [get_full_name $pin]
        if {[$pin is_hierarchical] && [string match $lane/* $name]} { lappend pins $name }
    }
    return $pins
}

# A path end's data points as {pin arrival} pairs, from the startpoint on.
proc path_points {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    return $points
}

set found {}
foreach {check side margin} [list setup max $::env(SETUP_MARGIN) hold min $::env(HOLD_MARGIN)] {
    # Path ends are read out in full before any other search, which would
    # free them.
    set ends {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
        lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] [path_points $path_end]]
    }
    foreach end $ends {
        lassign $end slack endpoint points
        # Each change between the top and a lane along the path is a crossing:
        # {top pin, lane pin, lane, direction, wire delay, slew after}.
        set crossings {}
        set top_cells {}
        set previous ""
        foreach point $points {
            lassign $point pin arrival
            set lane [lane_of $pin]
            if {$lane eq ""} {
                set cell [file dirname $pin]
                if {$cell ne "." && [lsearch -exact $top_cells $cell] < 0} { lappend top_cells $cell }
            }
            if {$previous ne ""} {
                lassign $previous previous_pin previous_arrival
                set previous_lane [lane_of $previous_pin]
                if {$lane ne $previous_lane} {
                    set wire [expr {$arrival - $previous_arrival}]
                    set slew [get_property [get_pins $pin] slew_max]
                    if {$lane ne ""} {
                        set entry [lane_pins_on_net $previous_pin $lane]
                        lappend crossings [list $previous_pin $entry $lane in $wire $slew]
                    } else {
                        lappend crossings [list $pin {} $previous_lane out $wire $slew]
                    }
                }
            }
            set previous $point
        }
        if {![llength $crossings]} continue
        lappend found [dict create check $check mode $::mode corner $::corner slack $slack \
                           endpoint $endpoint crossings $crossings top_cells $top_cells]
    }
}

set out [open $::env(OUT) w]
puts $out "# Flat paths under the margins ($::mode, $::corner): setup $::env(SETUP_MARGIN) ps, hold $::env(HOLD_MARGIN) ps"
foreach path $found { puts $out [list lappend ::flat_paths $path] }
close $out
set counts [dict create setup 0 hold 0]
foreach path $found { dict incr counts [dict get $path check] }
puts "FLAT PATHS $::mode $::corner: [dict get $counts setup] setup and [dict get $counts hold] hold under the margins across partition pins"
foreach side {max min} {
    report_worst_slack -$side -digits 2
}
