# Route guides of the band tree, set by the flow rather than the global
# router.
#
# The nets from the centre buffer to the quarter and eighth buffers run along
# the band between the partitions and the banks, where the signal nets from
# the partitions' pins fill most of M6. The global router routes the trunk in
# the same pass as those nets and, when a band cell of M6 is full, moves the
# whole horizontal run to another row: in make-signoff-4 the centre net went
# 67 um up the banks and back on M5 and came 28 to 53 ps late at the quarters,
# and a repeat on the same placement moved it elsewhere again. The guides
# below keep each of these nets on the buffers' own row of M6, with a via
# stack at each pin and an M5 run to any pin that stands off the row. The
# router reserves a quarter of every layer (route_adjustment), which leaves
# room for the few nets of the tree on that row.
#
# pin_trunk_guides replaces the guides of these nets before each detailed
# route and each saved global route; incremental routes read them back and
# leave the nets alone unless an ECO touches them. With only_unrouted set, a
# net that keeps its wires keeps its guides too, for the ECO routes that
# route only the nets they changed.

proc trunk_guide_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(trunk_centre|quarter_[0-9]+|eighth_[0-9]+)$} [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}

# Index of the grid interval that holds coordinate v.
proc trunk_grid_index {grid v} {
    set lo 0
    set hi [expr {[llength $grid] - 1}]
    while {$lo < $hi} {
        set mid [expr {($lo + $hi + 1) / 2}]
        if {[lindex $grid $mid] <= $v} { set lo $mid } else { set hi [expr {$mid - 1}] }
    }
    return $lo
}

proc trunk_grid_edge {grid index limit} {
    if {$index + 1 < [llength $grid]} { return [lindex $grid [expr {$index + 1}]] }
    return $limit
}

proc pin_trunk_guides {{only_unrouted 0}} {
    set block [ord::get_db_block]
    set tech [[$block getDataBase] getTech]
    set gcells [$block getGCellGrid]
    set xs [$gcells getGridX]
    set ys [$gcells getGridY]
    set die [$block getDieArea]
    set layers {}
    foreach name {M1 M2 M3 M4 M5 M6} { lappend layers [$tech findLayer $name] }
    set m5 [lindex $layers 4]
    set m6 [lindex $layers 5]
    set count 0
    foreach net [trunk_guide_nets $block] {
        if {$only_unrouted && [$net getWire] ne "NULL"} continue
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set col [trunk_grid_index $xs $x]
            set rows [list [trunk_grid_index $ys [$box yMin]] [trunk_grid_index $ys [$box yMax]]]
            lappend pins [list $col $rows]
            if {[$iterm isOutputSignal]} { set driver $rows }
        }
        if {$driver eq ""} { error "pin_trunk_guides: [$net getName] has no driver" }
        # The row is the driver's upper row, which the buffers' pins share.
        set row [lindex $driver 1]
        set y0 [lindex $ys $row]
        set y1 [trunk_grid_edge $ys $row [$die yMax]]
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        set cols {}
        foreach pin $pins {
            lassign $pin col rows
            lappend cols $col
            set x0 [lindex $xs $col]
            set x1 [trunk_grid_edge $xs $col [$die xMax]]
            # Stack at the pin, on the row if the pin reaches it.
            if {$row >= [lindex $rows 0] && $row <= [lindex $rows 1]} {
                set pin_row $row
            } else {
                set pin_row [lindex $rows 1]
            }
            set py0 [lindex $ys $pin_row]
            set py1 [trunk_grid_edge $ys $pin_row [$die yMax]]
            for {set i 0} {$i < 6} {incr i} {
                set layer [lindex $layers $i]
                set via [lindex $layers [expr {min($i + 1, 5)}]]
                set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $py0 $x1 $py1] 0]
                if {$i == 0} { $guide setIsConnectedToTerm 1 }
            }
            if {$pin_row != $row} {
                set lo [expr {min($py0, $y0)}]
                set hi [expr {max($py1, $y1)}]
                odb::dbGuide_create $net $m5 $m6 [odb::new_Rect $x0 $lo $x1 $hi] 0
            }
        }
        set first [tcl::mathfunc::min {*}$cols]
        set last [tcl::mathfunc::max {*}$cols]
        odb::dbGuide_create $net $m6 $m6 \
            [odb::new_Rect [lindex $xs $first] $y0 [trunk_grid_edge $xs $last [$die xMax]] $y1] 0
        incr count
    }
    puts "TRUNK GUIDES $count nets on their buffers' row"
    return $count
}
