set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK TREE
# Flops are grouped by the ports behind their clock net, traced back through
# clock gates (their clock input only), muxes and buffers. Each tree is kept
# together on the chains, so a chain changes tree at most twice.
proc clock_sources {net depth} {
    set sources {}
    foreach bterm [$net getBTerms] { lappend sources [$bterm getName] }
    if {$depth == 0} { return $sources }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend sources {*}[clock_sources [$input getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $sources]
}

set flops_by_tree {}
set tree_of_net {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_master}_* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $tree_of_net $key]} {
        set sources {}
        foreach name [clock_sources $clock_net 8] {
            if {$name ni $scan_tree_ignore} { lappend sources $name }
        }
        dict set tree_of_net $key $sources
    }
    dict lappend flops_by_tree [dict get $tree_of_net $key] $inst
}

# ORDER
# Serpentine over horizontal bands.
proc band_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# Within a tree, the flops of each clock net (a gated row, or the free
# registers) stay together, groups in serpentine order of their centres. A
# link between two gated rows, or a gated row and a free leaf, crosses about
# 25 ps of skew after the tree and took a hold buffer.
proc net_order {insts band} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set row [expr {$sum_y / $count / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}] $net]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[band_order [dict get $groups [lindex $item 2]] $band]
    }
    return $ordered
}

set sized {}
foreach tree [dict keys $flops_by_tree] {
    lappend sized [list [llength [dict get $flops_by_tree $tree]] $tree]
}
set trees {}
foreach item [lsort -integer -decreasing -index 0 $sized] { lappend trees [lindex $item 1] }
set ordered {}
set tree_of_flop {}
foreach tree $trees {
    set ordered_tree {}
    foreach inst [net_order [dict get $flops_by_tree $tree] [expr {round($scan_band * $dbu)}]] {
        lappend ordered_tree $inst
        dict set tree_of_flop [$inst getName] $tree
    }
    dict set flops_by_tree $tree $ordered_tree
    puts "SCAN tree {$tree}: [llength $ordered_tree] flops"
}

# The smaller trees go into the middle of the middle chains, each stretch
# between two stretches of the largest tree. The scan ports then meet only
# flops of the largest tree, which in the lane and at the top is the core_clk
# tree that times them. They take the fewest chains that leave at least
# scan_end_flops of the largest tree at each end of each chain: one in the
# lane, three at the top, whose 699 AHB registers outnumber a chain.
set scan_end_flops 16
set main [dict get $flops_by_tree [lindex $trees 0]]
set others {}
foreach tree [lrange $trees 1 end] { lappend others {*}[dict get $flops_by_tree $tree] }
set total [expr {[llength $main] + [llength $others]}]
set chain_length [expr {$total / $scan_chain_count}]
set room [expr {$chain_length - 2 * $scan_end_flops}]
set hosts [expr {[llength $others] ? ([llength $others] + $room - 1) / $room : 0}]
if {$hosts > $scan_chain_count} { error "SCAN [llength $others] flops of the smaller trees do not fit into $scan_chain_count chains" }
set first_host [expr {$scan_chain_count / 2 - $hosts / 2}]
set ordered {}
set taken_main 0
set taken_others 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
    set host [expr {$chain - $first_host}]
    set count 0
    if {$host >= 0 && $host < $hosts} {
        set count [expr {($host + 1) * [llength $others] / $hosts - $host * [llength $others] / $hosts}]
    }
    set before [expr {($size - $count) / 2}]
    set after [expr {$size - $count - $before}]
    lappend ordered {*}[lrange $main $taken_main [expr {$taken_main + $before - 1}]]
    lappend ordered {*}[lrange $others $taken_others [expr {$taken_others + $count - 1}]]
    lappend ordered {*}[lrange $main [expr {$taken_main + $before}] [expr {$taken_main + $before + $after - 1}]]
    incr taken_main [expr {$before + $after}]
    incr taken_others $count
}
if {$taken_main != [llength $main] || $taken_others != [llength $others]} {
    error "SCAN chain split took $taken_main of [llength $main] and $taken_others of [llength $others] flops"
}

# CHAINS
proc chain_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Where a chain changes tree, a lockup latch clocked by the launching side's
# clock, and open while it is low, gives the next stage half a cycle.
proc add_lockup {data_net clock_net x y} {
    global block db lockup_master scan_lockup_flavour lockups
    set latch [odb::dbInst_create $block [$db findMaster ${lockup_master}_$scan_lockup_flavour] "scan_lockup_$lockups"]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set net [chain_net $block "scan_lockup_net_$lockups"]
    [$latch findITerm Q] connect $net
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    incr lockups
    return $net
}

proc clock_of {inst} { return [[$inst findITerm CLK] getNet] }

set lockups 0
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set members [lrange $ordered $first $last]
    lappend chain_lengths [llength $members]
    set out_term [$block findBTerm "scan_out\[$chain\]"]

    if {$partition_master ne ""} {
        # At the top, the RTL runs each top chain through the four chains of
        # one partition to scan_out. The top's own flops go after the
        # partition, behind a lockup latch beside the first of them. The
        # latch is clocked with the top's registers, so that no top sink is
        # clocked at the partition's pin, ahead of every register. The long
        # wire from the partition then ends at the latch, which waits for
        # the falling edge anyway; beside the partition, the latch had half a
        # cycle to cross it and missed setup by 27 ps. Buffers that placement
        # put on the port's wire go with it.
        set previous_net [$out_term getNet]
        set part_out ""
        set buffers {}
        while {$previous_net ne "NULL" && $part_out eq ""} {
            set driver ""
            foreach iterm [$previous_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set master [[$driver getInst] getMaster]
            if {[$master getName] eq $partition_master} {
                set part_out $driver
            } elseif {[string match BUF* [$master getName]]} {
                lappend buffers [$driver getInst]
                set previous_net [[[$driver getInst] findITerm A] getNet]
            } else {
                break
            }
        }
        if {$part_out eq ""} { error "SCAN scan_out\[$chain\] is not driven by a partition's chain output" }
        $out_term disconnect
        # The partition's net keeps no port's name: a netlist writer would
        # take a net named scan_out[k] for the port's bit, and the port's
        # new driver would then fight the partition's chain output.
        if {[$previous_net getName] eq [$out_term getName]} {
            $previous_net rename "scan_partition_out_$chain"
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        lassign [[lindex $members 0] getLocation] x y
        set part_clock [[[$part_out getInst] findITerm $partition_clock_pin] getNet]
        set previous_net [add_lockup $previous_net $part_clock $x $y]
    } else {
        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set previous_net [$in_term getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_term connect $previous_net
        }
    }

    set previous ""
    foreach inst $members {
        set si [$inst findITerm SI]
        if {$previous ne "" && [dict get $tree_of_flop [$previous getName]] ne [dict get $tree_of_flop [$inst getName]]} {
            lassign [$inst getLocation] x y
            set previous_net [add_lockup $previous_net [clock_of $previous] $x $y]
        }
        $si connect $previous_net
        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [chain_net $block "scan_chain_net_[$inst getName]"]
            $qn connect $previous_net
        }
        set previous $inst
    }

    # Scan output port, taken off its tie cell
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
}
# A net named as a port carries that port, or written netlists give the
# port a second driver.
foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
        error "SCAN net [$named getName] is named as a port that it does not carry"
    }
}
puts "SCAN chains $chain_lengths, $lockups lockup latches"
