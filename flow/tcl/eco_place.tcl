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
