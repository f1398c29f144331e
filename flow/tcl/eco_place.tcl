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

# A leaf buffer whose registers spread wider than the tree builder's cluster
# limit reaches the far ones with slow edges. Those registers get a buffer of
# their own beside them; buffers and macros inside the tree are left alone.
proc fix_clock_slew {block limit buffer prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set fixes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} continue
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [string match BUF* [$master getName]]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] <= $limit} continue
            lappend far $pin
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $far]} continue
        set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
        set name $prefix[incr fixes]
        insert_buffer -buffer_cell $buffer -load_pins $far -buffer_name $name -net_name ${name}_net -location $location
        puts "ECO [llength $far] clock pins of [$net getName] over $limit ps take $name"
    }
    return $fixes
}
