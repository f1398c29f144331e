tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_distance * $dbu)}]
set added 0

# SHORT ROWS
# tapcell leaves rows under 14 um beside a macro without a tap, and every cell
# needs one within the kit's distance. Each stretch of a row that has no tap
# within reach gets one here.
set taps_at {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taps {}
    if {[dict exists $taps_at $y]} {
        foreach x [dict get $taps_at $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { lappend taps $x }
        }
    }
    set taps [lsort -integer $taps]
    set site [[$row getSite] getWidth]
    set covered [$box xMin]
    set wanted {}
    foreach x [concat $taps [list [expr {[$box xMax] + $reach}]]] {
        if {$x - $covered > $reach} {
            set spot [expr {min($covered + $reach / 2, [$box xMax] - $tap_width)}]
            set spot [expr {[$box xMin] + (($spot - [$box xMin]) / $site) * $site}]
            lappend wanted $spot
            set covered [expr {$spot + $reach}]
        }
        set covered [expr {max($covered, $x + $reach)}]
    }
    foreach x $wanted {
        set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr added
    }
}
puts "TAPS added $added in stretches without a tap"
