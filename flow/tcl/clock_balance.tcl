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
    set sinks {}
    foreach group [tree_groups $tap] { lappend sinks {*}[lindex $group 1] }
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
proc balance_chain {load_pin prefix measure target tolerance buffer {limit 40}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set change 0
    for {set step 0} {$step < $limit} {incr step} {
        set arrival [uplevel #0 $measure]
        if {$arrival < $target - $tolerance} {
            set pin [get_pins $load_pin]
            set inst [$block findInst [file dirname $load_pin]]
            lassign [[$inst findITerm [file tail $load_pin]] getAvgXY] found x y
            set name ${prefix}[incr ::balance_serial]
            insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr change
        } elseif {$arrival > $target + $tolerance} {
            set net [get_nets -of_objects [get_pins $load_pin]]
            set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $driver] != 1 || ![string match $prefix* [get_full_name $driver]]} break
            remove_buffers [get_full_name $driver]
            incr change -1
        } else {
            break
        }
    }
    return $change
}
set ::balance_serial 0

# INVERTER PAIRS
# A chain of inverter pairs delays both edges alike, where a chain of buffers
# passed the falling edge 5 ps a stage later (top-route-9). The pairs are put
# in ahead of load_pin, and the last pair's sizes are then tried in turn for
# the arrival nearest the target.
set pair_cell INVx2_ASAP7_75t_L
set pair_trims {
    {INVx4_ASAP7_75t_L INVx4_ASAP7_75t_L} {INVx3_ASAP7_75t_L INVx3_ASAP7_75t_L}
    {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L} {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L}
    {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L}
}

proc load_iterm {load_pin} {
    set inst [[ord::get_db_block] findInst [file dirname $load_pin]]
    return [$inst findITerm [file tail $load_pin]]
}

proc add_pair {load_pin prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set iterm [load_iterm $load_pin]
    set input [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    # Serials restart in every stage, so a name may be taken already.
    while {[$block findInst ${prefix}[incr ::balance_serial]_a] ne "NULL"} {}
    set name ${prefix}$::balance_serial
    set first [odb::dbInst_create $block [$db findMaster $::pair_cell] ${name}_a]
    set second [odb::dbInst_create $block [$db findMaster $::pair_cell] ${name}_b]
    set middle [odb::dbNet_create $block ${name}_mid]
    set output [odb::dbNet_create $block ${name}_out]
    $middle setSigType CLOCK
    $output setSigType CLOCK
    # A trunk net is dont_touch for the repairs, and the database then refuses
    # to change its pins.
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $iterm disconnect
    [$first findITerm A] connect $input
    $input setDoNotTouch $held
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    $iterm connect $output
    foreach inst [list $first $second] {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
}

# The last pair ahead of load_pin, as {first second}, or {} if its driver is
# not one of the chain's own pairs.
proc last_pair {load_pin prefix} {
    set second_iterm ""
    foreach iterm [[[load_iterm $load_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set second_iterm $iterm }
    }
    if {$second_iterm eq ""} { return {} }
    set second [$second_iterm getInst]
    if {![string match ${prefix}*_b [$second getName]]} { return {} }
    foreach iterm [[[$second findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [list [$iterm getInst] $second] }
    }
    return {}
}

proc remove_pair {load_pin prefix} {
    set block [ord::get_db_block]
    set pair [last_pair $load_pin $prefix]
    if {![llength $pair]} { return 0 }
    lassign $pair first second
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    set output [[$second findITerm Y] getNet]
    set iterm [load_iterm $load_pin]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    $iterm connect $input
    $input setDoNotTouch $held
    return 1
}

# Adds or removes pairs until the arrival that the script measure gives is
# within the tolerance of target, then sizes the last pair. Returns the change
# in pairs.
proc balance_pairs {load_pin prefix measure target tolerance {limit 30}} {
    set change 0
    for {set step 0} {$step < $limit} {incr step} {
        set arrival [uplevel #0 $measure]
        if {$arrival < $target - $tolerance} {
            add_pair $load_pin $prefix
            incr change
        } elseif {$arrival > $target + $tolerance} {
            if {![remove_pair $load_pin $prefix]} break
            incr change -1
        } else {
            break
        }
    }
    set pair [last_pair $load_pin $prefix]
    if {[llength $pair]} {
        set best ""
        foreach trim $::pair_trims {
            foreach inst $pair cell $trim { $inst swapMaster [[ord::get_db] findMaster $cell] }
            set error [expr {abs([uplevel #0 $measure] - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $trim] }
        }
        foreach inst $pair cell [lindex $best 1] { $inst swapMaster [[ord::get_db] findMaster $cell] }
    }
    return $change
}

# LEAF AND PIN BALANCE
# The tree builder left the leaves of one region tree up to 64 ps apart on
# extracted wires (top-route-10), and a detour of one eighth net left lane 3's
# pin 25 ps after lanes 0 and 1. The early ones take inverter pairs, counted
# from the shortfall, in two rounds.

# Sink groups under a tap: {driver_input sinks pure}, one for each net that
# reaches a clock pin, pure when the net drives clock pins alone.
proc tree_groups {tap} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
    set groups {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks {}
        set pure 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                # The tree builder's dummy loads drive nothing.
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend nets $output
                set pure 0
            } else {
                lappend sinks [iterm_name $iterm]
            }
        }
        if {![llength $sinks]} continue
        set driver [net_driver $net]
        lappend groups [list [[$driver getInst] getName]/A $sinks $pure]
    }
    return $groups
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

# Delays each group that is early against the tap's latest group, at the
# driver's input for a pure group and at each clock pin otherwise.
proc balance_leaves {tap tolerance pair_delay {refresh {}}} {
    set added 0
    for {set round 0} {$round < 2} {incr round} {
        uplevel #0 $refresh
        set groups [tree_groups $tap]
        set means [lmap group $groups { mean_arrival [lindex $group 1] }]
        set latest [tcl::mathfunc::max {*}$means]
        foreach group $groups mean $means {
            lassign $group driver_input sinks pure
            set count [expr {round(($latest - $mean) / $pair_delay)}]
            if {$latest - $mean <= $tolerance || $count < 1} continue
            set loads [expr {$pure ? [list $driver_input] : $sinks}]
            foreach load $loads {
                for {set n 0} {$n < $count} {incr n} { add_pair $load ${tap}_leaf_ }
                incr added $count
            }
        }
    }
    return $added
}

# Delays each partition pin that is early against the latest, ahead of its
# pin inverter.
proc balance_partition_pins {partitions tolerance pair_delay} {
    set added 0
    for {set round 0} {$round < 2} {incr round} {
        set arrivals [lmap inst $partitions { pin_arrival [$inst getName]/core_clk }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        foreach inst $partitions arrival $arrivals {
            set count [expr {round(($latest - $arrival) / $pair_delay)}]
            if {$latest - $arrival <= $tolerance || $count < 1} continue
            for {set n 0} {$n < $count} {incr n} { add_pair clock_pin_[$inst getName]/A clock_pin_[$inst getName]_delay_ }
            incr added $count
        }
    }
    return $added
}

# Sets inverter pairs on extracted wires: the early partition pins up to the
# latest one, the early leaves of each region tree up to its latest leaf, and
# then each region tap and each SRAM to the partitions' registers, the pins'
# arrival plus the partition's own insertion.
proc balance_clock_sinks {block partition_master insertion pair_delay tolerance label} {
    set partitions {}
    set taps {}
    set memories {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $partition_master} {
            lappend partitions $inst
        } elseif {[$master isBlock]} {
            lappend memories $inst
        } elseif {[regexp {^clock_tap_[0-9]+(_[0-9]+)?$} [$inst getName]]} {
            lappend taps [$inst getName]
        }
    }
    set count [balance_partition_pins $partitions 5.0 $pair_delay]
    puts "$label partition pins: $count pairs ahead of the early pin inverters"
    foreach tap $taps {
        set count [balance_leaves $tap 7.0 $pair_delay]
        puts "$label $tap: $count pairs at its early leaves"
    }
    set target [partition_registers $partitions $insertion]
    foreach tap $taps {
        set count [balance_pairs $tap/A ${tap}_delay_ [list tree_mean_arrival $tap] $target $tolerance]
        puts [format "%s %s: sinks at %.1f ps against the partitions' registers at %.1f ps, %+d pairs" \
            $label $tap [tree_mean_arrival $tap] $target $count]
    }
    foreach inst $memories {
        set pin [$inst getName]/clk
        set count [balance_pairs $pin clock_[string map {/ _} [$inst getName]]_delay_ [list pin_arrival $pin] $target $tolerance]
        puts [format "%s %s clocked at %.1f ps against the partitions' registers at %.1f ps, %+d pairs" \
            $label [$inst getName] [pin_arrival $pin] $target $count]
    }
}
