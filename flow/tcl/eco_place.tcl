# Placement of an ECO round: cells that kept their place and size are locked
# while new and resized ones are legalized around them.
proc placement_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

proc legalize_changed {block before label} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set added 0
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr changed
        }
    }
    set removed [expr {[dict size $before] - [llength [$block getInsts]] + $added}]
    puts "ECO $label: $added cells added, $changed moved or resized, $removed removed"
}

# The pins of every net, to find the nets that a round changes.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

# Nets whose pins changed, or whose cells were added, moved or resized, lose
# their wires, so that the incremental global route gives them new guides.
# Returns the counts of such cells and nets.
proc clear_changed_wires {block before pins_before} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    dict for {name pins} [net_pins $block] {
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} { set touched 1 }
        }
        if {!$touched} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    return [list [dict size $moved] $rerouted]
}

# A leaf buffer whose registers spread wider than the tree builder's cluster
# limit reaches the far ones with slow edges. A copy of the leaf buffer on
# the same input, beside them, drives those registers: a buffer in series
# added its delay to them, and two port registers behind one stood 59.6 ps
# from the ports' mean (top-route-7, limit 50). A far pin on a net that no
# buffer drives gets a buffer in series. Macros are left alone, and so are
# the inputs of buffers and inverters: a copy of a branch buffer that took
# over the inverter pairs of ten leaves clocked 134 registers 45 ps late
# (top-route-10).
proc fix_clock_slew {block limit buffer prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set fixes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} continue
        set far {}
        set far_iterms {}
        set driver ""
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] <= $limit} continue
            lappend far $pin
            lappend far_iterms $iterm
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $far]} continue
        set name $prefix[incr fixes]
        set x [expr {$sum_x / [llength $far]}]
        set y [expr {$sum_y / [llength $far]}]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            # The driver may hang on a dont_touch trunk net, whose pins the
            # database otherwise refuses to change.
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            set input [[$driver findITerm A] getNet]
            set held [$input isDoNotTouch]
            $input setDoNotTouch 0
            [$copy findITerm A] connect $input
            $input setDoNotTouch $held
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$copy findITerm Y] connect $output
            foreach iterm $far_iterms {
                $iterm disconnect
                $iterm connect $output
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            puts "ECO [llength $far] clock pins of [$net getName] over $limit ps split to $name"
        } else {
            insert_buffer -buffer_cell $buffer -load_pins $far -buffer_name $name -net_name ${name}_net \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            puts "ECO [llength $far] clock pins of [$net getName] over $limit ps take $name"
        }
    }
    return $fixes
}
