# M2 KEEP-OUT BESIDE THE SRAMS
# The SRAMs' abstracts obstruct M1 to M4 over the whole macro and give the
# pins as M4 squares on its side. A V2 on the first M3 track beside that side
# leaves its M2 end 15 nm from the M2 obstruction, against 18 nm; in
# top-route-14 each of its three detailed routes left four to seven such
# markers on the pin side of u_bank6/u_sram after its ten passes. A routing
# blockage of M2 along both sides of each macro keeps V2 off those tracks:
# with it the last route of top-route-15 ended with no violation. Returns
# the blockages.
proc keep_out_macro_sides {block masters layer_name width_um} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [expr {round($width_um * [$block getDbUnitsPerMicron])}]
    set blockages {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
        set box [$inst getBBox]
        foreach {x1 x2} [list [expr {[$box xMin] - $width}] [$box xMin] [$box xMax] [expr {[$box xMax] + $width}]] {
            lappend blockages [odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]]
        }
    }
    if {![llength $blockages]} { error "keep_out_macro_sides: no instance of $masters" }
    return $blockages
}

# True when the wire has a point on the layer, or a via to it, inside one of
# the boxes {x1 y1 x2 y2}.
proc wire_touches {wire layer_name boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set x ""
    set y ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        switch -- $op {
            0 - 1 - 2 { set layer [[$decoder getLayer] getName] }
            4 - 5 { lassign [$decoder getPoint] x y }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                if {$x ne "" && ($bottom eq $layer_name || $top eq $layer_name)} {
                    foreach box $boxes {
                        lassign $box x1 y1 x2 y2
                        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
                    }
                }
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                continue
            }
            default { continue }
        }
        if {$layer eq $layer_name && $x ne ""} {
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
            }
        }
    }
    return 0
}

# Nets of the macros' pins with a wire on the layer inside the blockages, or
# within the layer's spacing of them, lose their wires. Returns their count.
proc clear_wires_at_blockages {block masters blockages layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set reach [expr {[$layer getSpacing] + [$layer getWidth]}]
    set boxes {}
    foreach blockage $blockages {
        set box [$blockage getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    set cleared 0
    set seen {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set wire [$net getWire]
            if {$wire eq "NULL" || ![wire_touches $wire $layer_name $boxes]} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}
