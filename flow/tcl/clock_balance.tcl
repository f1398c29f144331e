# Clock arrivals at the slow corner in ps, and delay chains that move a tap's
# arrival, for the top's tree and its ECO.

proc pin_arrival {name {clock core_clk}} {
    set pin [get_pins $name]
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times $clock slow] * 1e12}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean arrival at the partitions' registers: their clock pins plus the
# partition's own insertion.
proc partition_registers {partitions insertion} {
    set sum 0.0
    foreach inst $partitions { set sum [expr {$sum + [pin_arrival [$inst getName]/core_clk]}] }
    return [expr {$sum / [llength $partitions] + $insertion}]
}

# Mean arrival at the sinks of a tap's tree: the clock pins below its output
# through buffers and inverters, clock gates included as sinks.
proc tree_sinks {tap} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
    set sinks {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                # The tree builder's dummy loads drive nothing.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                lappend sinks [iterm_name $iterm]
            }
        }
    }
    return $sinks
}

proc tree_mean_arrival {tap} {
    set sinks [tree_sinks $tap]
    if {![llength $sinks]} { error "$tap reaches no clock sink" }
    set sum 0.0
    foreach name $sinks { set sum [expr {$sum + [pin_arrival $name]}] }
    return [expr {$sum / [llength $sinks]}]
}

# Adds delay buffers ahead of load_pin until the arrival that the script
# measure gives reaches target within the tolerance, or removes the chain's
# own buffers (named prefix*) when it is late. Returns the change in buffers.
# A delay buffer can be longer than the tolerance window, so a step that
# crosses the window ends the chain on whichever side is nearer the target
# instead of stepping back and forth.
proc balance_chain {load_pin prefix measure target tolerance buffer {limit 40}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set change 0
    set last_step 0
    set last_error 0.0
    for {set step 0} {$step < $limit} {incr step} {
        set error [expr {[uplevel #0 $measure] - $target}]
        if {abs($error) <= $tolerance} break
        set direction [expr {$error < 0 ? 1 : -1}]
        set crossed [expr {$last_step != 0 && $direction != $last_step}]
        if {$crossed && abs($error) <= abs($last_error)} break

        if {$direction > 0} {
            set pin [get_pins $load_pin]
            set inst [$block findInst [file dirname $load_pin]]
            lassign [[$inst findITerm [file tail $load_pin]] getAvgXY] found x y
            set name ${prefix}[incr ::balance_serial]
            insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        } else {
            set net [get_nets -of_objects [get_pins $load_pin]]
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $driver] != 1 || ![string match $prefix* [get_full_name $driver]]} break
            remove_buffers [get_full_name $driver]
        }
        incr change $direction
        if {$crossed} break
        set last_step $direction
        set last_error $error
    }
    return $change
}
set ::balance_serial 0
