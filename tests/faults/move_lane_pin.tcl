# Moves lane_data[0] to the north edge of a placed dps_lane, so that the floorplan check must fail.
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {lane_data[0]}]
foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}
write_db $::env(OUT)
