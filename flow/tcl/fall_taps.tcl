# Falling-edge sinks of the top's balanced taps, on taps of their own.
#
# The lockup latches open on the falling edge of the clock, which reaches
# them later than the rising edge through every buffer of the tree: on
# top-route-15 at SS, 56 ps later at scan_lockup_1 and 57 ps at the frame
# sequencer's registers beside it. The balance stages count every sink's
# rising edge, so a latch on a balanced tap opens 40 to 90 ps after the
# partitions' registers take their edge, and scan_lockup_1 set the core
# clock's insertion (595.2 ps) and the late end of its skew.
#
# Here the falling-edge sinks of each tap leave its tree for a tap of their
# own, fed after the first buffer of the tap's delay chain, with a leaf
# buffer beside each cluster of them. Each leaf then takes a delay chain of
# its own until its sinks open with the rising edge at the tap's other sinks.
# Unrepeated, the fall tap's branches of up to 122 um gave edges of 130 ps at
# SS at the far leaves' chains (a trial on top-route-15's database).
# Needs clock_balance.tcl and the SDC's clock arrivals.

# The taps that the balance stages delay, with the prefix of each one's
# delay chain.
proc balanced_taps {block} {
    set taps {clock_local_tap clock_local_delay_ clock_ahb_tap clock_ahb_delay_}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_far_tap_[0-9]+$} [$inst getName]]} { lappend taps [$inst getName] [$inst getName]_delay_ }
    }
    return $taps
}

# The arrival in ps at a clock pin of the edge that clocks it, midway between
# early and late, at the slow corner, from the one clock that reaches it.
proc active_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    sta::worst_slack_cmd max
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { error "$name has no clocked arc" }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {[dict size $times] != 1} { error "$name is reached by [dict size $times] clocks" }
    set corners [lindex [dict values $times] 0]
    if {![dict exists $corners slow]} { error "no slow-corner arrival at $name" }
    return [expr {[dict get $corners slow] * 1e12}]
}

proc sink_edge {name} {
    return [::clock_arrival::active_edge [lindex [[get_pins $name] vertices] 0]]
}

proc mean_arrival {names} {
    if {![llength $names]} { error "no sinks to measure" }
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [active_arrival $name]}] }
    return [expr {$sum / [llength $names]}]
}

# The sinks of a tap's tree split by the edge that clocks them; clock gates,
# whose outputs are clocks again, count with neither.
proc tap_sinks_by_edge {tap} {
    set found {rise {} fall {}}
    sta::worst_slack_cmd max
    foreach name [tree_sinks $tap] {
        set edge [sink_edge $name]
        if {$edge ne ""} { dict lappend found $edge $name }
    }
    return $found
}

# The first buffer of the delay chain ahead of a tap: the last one, going
# back from the tap's input, whose name starts with the chain's prefix.
proc chain_head {tap prefix} {
    set block [ord::get_db_block]
    set head ""
    set iterm [[$block findInst $tap] findITerm A]
    while 1 {
        set driver [net_driver [$iterm getNet]]
        set inst [$driver getInst]
        if {![string match $prefix* [$inst getName]]} break
        set head $inst
        set iterm [$inst findITerm A]
    }
    return $head
}

# Greedy clusters of clock pins: a pin joins the first cluster whose box,
# grown to take it, stays within diameter (um) on each side.
proc pin_clusters {iterms diameter} {
    set block [ord::get_db_block]
    set limit [expr {$diameter * [$block getDbUnitsPerMicron]}]
    set placed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend placed [list $x $y $iterm]
    }
    set clusters {}
    foreach item [lsort -integer -index 0 $placed] {
        lassign $item x y iterm
        set joined 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] x0 y0 x1 y1 members
            set nx0 [expr {min($x0, $x)}]
            set ny0 [expr {min($y0, $y)}]
            set nx1 [expr {max($x1, $x)}]
            set ny1 [expr {max($y1, $y)}]
            if {$nx1 - $nx0 <= $limit && $ny1 - $ny0 <= $limit} {
                lset clusters $index [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $iterm]]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend clusters [list $x $y $x $y [list $iterm]] }
    }
    return $clusters
}

# Moves the falling-edge sinks of tap to a fall tap fed from the output of
# the first buffer of its delay chain (prefix) and placed beside it, one leaf
# buffer for each cluster of them (diameter um), with repeaters (tap_master)
# on a leaf's branch at most repeater_step um apart, and returns the leaves'
# names, or {} when the tap has no such sink. The fall tap stands beside the
# chain, since a wire to it would load the chain's buffer with the tap's
# other sinks behind it.
proc split_fall_sinks {tap prefix tap_master leaf_master diameter repeater_step} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set names [dict get [tap_sinks_by_edge $tap] fall]
    if {![llength $names]} { return {} }
    set head [chain_head $tap $prefix]
    if {$head eq ""} { error "$tap has no delay chain ($prefix*) to feed its falling-edge sinks from" }
    set feed [[$head findITerm Y] getNet]

    set iterms {}
    foreach name $names {
        set index [string last / $name]
        lappend iterms [[$block findInst [string range $name 0 [expr {$index - 1}]]] findITerm [string range $name [expr {$index + 1}] end]]
    }
    foreach iterm $iterms { $iterm disconnect }

    lassign [$head getLocation] x y
    set fall_tap [odb::dbInst_create $block [$db findMaster $tap_master] ${tap}_fall]
    [$fall_tap findITerm A] connect $feed
    set fall_net [odb::dbNet_create $block ${tap}_fall_out]
    $fall_net setSigType CLOCK
    [$fall_tap findITerm Y] connect $fall_net
    $fall_tap setLocation $x $y
    $fall_tap setPlacementStatus PLACED

    set leaves {}
    set repeaters 0
    set index 0
    set limit [expr {$repeater_step * [$block getDbUnitsPerMicron]}]
    foreach cluster [pin_clusters $iterms $diameter] {
        lassign $cluster x0 y0 x1 y1 members
        set leaf_x [expr {($x0 + $x1) / 2}]
        set leaf_y [expr {($y0 + $y1) / 2}]
        # Repeaters along the branch, x first and then y, at most
        # repeater_step apart.
        set run [expr {abs($leaf_x - $x)}]
        set length [expr {$run + abs($leaf_y - $y)}]
        set segments [expr {max(1, int(ceil($length / double($limit))))}]
        set net $fall_net
        for {set segment 1} {$segment < $segments} {incr segment} {
            set along [expr {$length * $segment / double($segments)}]
            if {$along <= $run} {
                set point [list [expr {$x + ($leaf_x > $x ? 1 : -1) * $along}] $y]
            } else {
                set point [list $leaf_x [expr {$y + ($leaf_y > $y ? 1 : -1) * ($along - $run)}]]
            }
            set name ${tap}_fall_leaf_${index}_repeater_$segment
            set repeater [odb::dbInst_create $block [$db findMaster $tap_master] $name]
            [$repeater findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$repeater findITerm Y] connect $net
            $repeater setLocation {*}[lmap v $point { expr {round($v)} }]
            $repeater setPlacementStatus PLACED
            incr repeaters
        }
        set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] ${tap}_fall_leaf_$index]
        [$leaf findITerm A] connect $net
        set leaf_net [odb::dbNet_create $block ${tap}_fall_leaf_${index}_out]
        $leaf_net setSigType CLOCK
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $members { $iterm connect $leaf_net }
        $leaf setLocation $leaf_x $leaf_y
        $leaf setPlacementStatus PLACED
        lappend leaves [$leaf getName]
        incr index
    }
    puts [format "FALL %s: %d falling-edge sinks on %s_fall, fed after %s, %d leaves, %d repeaters" \
        $tap [llength $names] $tap [$head getName] [llength $leaves] $repeaters]
    return $leaves
}

# The arrival in ps of a pin's edge, as active_arrival gives it.
proc edge_arrival {name edge} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] $edge]
    if {[dict size $times] != 1} { error "$name is reached by [dict size $times] clocks" }
    return [expr {[dict get [lindex [dict values $times] 0] slow] * 1e12}]
}

# The buffers of the chain ahead of a pin (INSTANCE/PIN) whose names start
# with prefix, nearest the pin first.
proc chain_buffers {load_pin prefix} {
    set block [ord::get_db_block]
    set index [string last / $load_pin]
    set iterm [[$block findInst [string range $load_pin 0 [expr {$index - 1}]]] findITerm [string range $load_pin [expr {$index + 1}] end]]
    set chain {}
    while 1 {
        set inst [[net_driver [$iterm getNet]] getInst]
        if {![string match $prefix* [$inst getName]]} break
        lappend chain [$inst getName]
        set iterm [$inst findITerm A]
    }
    return $chain
}

# The leaves of the fall taps, each with its tap: {leaf tap ...}.
proc fall_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.+)_fall_leaf_[0-9]+$} [$inst getName] -> tap]} { lappend leaves [$inst getName] $tap }
    }
    return [lsort -stride 2 $leaves]
}

# Each leaf's chain grows by the whole delay buffers that bring its sinks'
# mean nearest the target of its tap (targets: {tap ps}). The errors are read
# once, on the extraction, and the buffers added without reading again, since
# the new nets have no parasitics until they are routed. A buffer's delay is
# the mean over the leaves' chains. A chain is never shortened: remove_buffers
# stops the incremental global route with GRT-0703 on the merged net, so the
# split leaves each leaf early. Returns the count of buffers added and of
# leaves changed.
proc trim_fall_leaves {block targets tolerance buffer} {
    set leaves [fall_leaves $block]
    set delays {}
    foreach {leaf tap} $leaves {
        foreach name [chain_buffers $leaf/A ${leaf}_delay_] {
            lappend delays [expr {[edge_arrival $name/Y fall] - [edge_arrival $name/A fall]}]
        }
    }
    if {![llength $delays]} { error "no delay buffer on the fall leaves to measure a step by" }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "FALL delay buffer %.1f ps (mean of %d)" $step [llength $delays]]

    set plan {}
    set late {}
    foreach {leaf tap} $leaves {
        set mean [mean_arrival [tree_sinks $leaf]]
        set error [expr {$mean - [dict get $targets $tap]}]
        set count [expr {abs($error) <= $tolerance ? 0 : -round($error / $step)}]
        puts [format "FALL %s: sinks at %.1f ps against %.1f ps, %d delay buffers, %+d" \
            $leaf $mean [dict get $targets $tap] [llength [chain_buffers $leaf/A ${leaf}_delay_]] $count]
        if {$count < 0} { lappend late [format "%s %.1f ps late" $leaf $error] }
        lappend plan $leaf $count
    }
    if {[llength $late]} { error "fall leaves late after the split, beyond the tolerance: [join $late {, }]" }
    set total 0
    set changed 0
    set dbu [$block getDbUnitsPerMicron]
    foreach {leaf count} $plan {
        if {$count == 0} continue
        incr changed
        incr total $count
        lassign [[[$block findInst $leaf] findITerm A] getAvgXY] found x y
        for {set n 0} {$n < $count} {incr n} {
            set name ${leaf}_delay_[incr ::balance_serial]
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $leaf/A] -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return [list $total $changed]
}
