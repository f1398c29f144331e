source $::env(PROJECT_DIR)/flow/dps_lane/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_macro.lef
set_thread_count $::env(NUM_CORES)

read_verilog $::env(NETLIST)
link_design dps_lane
read_sdc $::env(PROJECT_DIR)/constraints/dps_lane.func.sdc

# SIZE
# The core holds the synthesized cells at the planned utilization, with every
# plain flop counted as its scan twin. Its shape makes the row of eight
# partitions, with the banks above, three times as wide as the slice is high:
#   8 W + 7 channel + 2 edge = aspect (H + strip + band + bank + north)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}
set scan_area [master_area [$db findMaster SDFHx1_ASAP7_75t_L]]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core_target [expr {$cell_area / $utilization}]

set bank_height [expr {[[$db findMaster $bank_macro] getHeight] / double($dbu)}]
set column [expr {$top_strip + $top_band + $bank_height + $top_north_margin + 2 * $core_margin_y}]
set a $top_aspect
set b [expr {$top_aspect * $column - 7 * $top_channel - 2 * $top_edge - 16 * $core_margin_x}]
set c [expr {-8.0 * $core_target}]
set core_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {$core_target / $core_height}]

# Whole rows, and sites in steps of eight so that the die stays on the M5 grid
set core_height [expr {round($core_height / 0.27) * 0.27}]
set core_width [expr {round($core_width / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "FLOORPLAN cells %.1f um2 with %d scan flops, core %.3f x %.3f um, utilization %.1f%%, die %.3f x %.3f um" \
    $cell_area $flop_count $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
remove_buffers

# PINS
# The lane word, its clock and reset come from the south edge. The north
# groups get shares of the edge in proportion to their pin counts.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
set south {}
foreach rule $pin_edge_rules {
    lassign $rule pattern edge
    if {$edge eq "south"} { lappend south $pattern }
}
set_io_pin_constraint -region bottom:* -pin_names [pin_names $south]

set north_count 0
foreach group $north_pin_groups { incr north_count [llength [pin_names $group]] }
set start 0.0
foreach group $north_pin_groups {
    set names [pin_names $group]
    set end [expr {$start + $die_width * [llength $names] / $north_count}]
    set_io_pin_constraint -region top:$start-$end -pin_names $names
    set start $end
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance 0

# TAPS
source $::env(PROJECT_DIR)/flow/tcl/taps.tcl

# POWER
source $::env(PROJECT_DIR)/flow/tcl/pdn_lane.tcl

write_db $::env(OUTPUT)
