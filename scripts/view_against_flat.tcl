# Slack at every partition pin of the top, read either through the lane's
# timing view (VIEW_LIB set) or flat, with every lane's netlist and
# parasitics under its instance (VIEW_LIB empty). Writes one line a pin to
# OUT: pin, direction, setup slack, hold slack, slew at the pin and whether
# a top input port reaches it (the last two through the view only).
#
# Environment: the inputs of sta_design.tcl, VIEW_LIB and OUT.
set view_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : ""}]

# SESSION
if {$view_lib eq ""} {
    source [file join [file dirname [info script]] sta_design.tcl]
} else {
    set project $::env(PROJECT_DIR)
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set platform $::env(FLOW_HOME)/platforms/asap7
    set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
    foreach flavour {RVT LVT SLVT} {
        dict for {family date} $cell_dates {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty $view_lib
    read_verilog $::env(TOP_NETLIST)
    link_design horcajo_dps
    read_spef $::env(TOP_PARASITICS)/$corner.spef
    set ::clock_tree_built 1
    read_sdc $project/constraints/horcajo_dps.$mode.sdc
    set_propagated_clock [all_clocks]
}

# Reconvergence pessimism is left out of both readings. A pin's slack takes
# the credit of its endpoint's worst path, so flat, where a lane register
# also captures from inside the lane with a longer common clock path, an
# input read up to 52.6 ps better than the worst path through it
# (u_lane3/seq_rel at SS). Without the credit each pin's slack is that of
# its worst path, and a view can only gain credit outside the lane, so the
# optimism found is a bound on the optimism with it.
set sta_crpr_enabled 0

proc slack_text {value} {
    if {$value eq "" || [string match *INF* $value] || abs($value) > 1e6} { return INF }
    return [format %.2f $value]
}

# Worst slack over leaf pins, INF when none is constrained.
proc worst {pins property} {
    set found ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value eq "" || [string match *INF* $value] || abs($value) > 1e6} continue
        if {$found eq "" || $value < $found} { set found $value }
    }
    return $found
}

# Leaf pins that a hierarchical lane pin reaches on its own side: inside the
# lane for an input, outside it (across other lanes' pins) for an output.
proc inner_loads {pin} {
    return [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]]
}

proc outer_loads {pin lane} {
    set loads {}
    foreach net [get_nets -quiet -of_objects $pin] {
        if {[string match $lane/* [get_full_name $net]]} continue
        foreach other [get_pins -quiet -of_objects $net] {
            set name [get_full_name $other]
            if {[string match $lane/* $name]} continue
            if {[$other is_hierarchical]} {
                if {[get_property $other direction] eq "input"} { lappend loads {*}[inner_loads $other] }
            } elseif {[get_property $other direction] eq "input"} {
                lappend loads $other
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} { lappend loads $port }
        }
    }
    return $loads
}

# A lane input fed by a top input port through buffers alone. The port's
# budget counts from the mean register arrival, which flat timing takes over
# the lanes' registers too, so it differs from the view's by the shift in
# that mean.
proc fed_by_port {pin} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { return 0 }
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} { return 1 }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return 0 }
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} { return 0 }
        set pin $inputs
    }
    return 0
}

# PINS
set out [open $::env(OUT) w]
set count 0
set lanes {}
foreach cell [get_cells -filter "ref_name == dps_lane" *] { lappend lanes [get_full_name $cell] }
foreach lane [lsort $lanes] {
    foreach pin [get_pins $lane/*] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$view_lib ne ""} {
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            set slew [get_property $pin slew_max]
            set from_port [expr {$direction eq "input" ? [fed_by_port $pin] : 0}]
        } else {
            set loads [expr {$direction eq "input" ? [inner_loads $pin] : [outer_loads $pin $lane]}]
            set setup [worst $loads slack_max]
            set hold [worst $loads slack_min]
            set slew -
            set from_port -
        }
        puts $out [list $name $direction [slack_text $setup] [slack_text $hold] $slew $from_port]
        incr count
    }
}
close $out
puts "VIEW AGAINST FLAT $::env(MODE) $::env(CORNER): $count pins written to $::env(OUT)"
