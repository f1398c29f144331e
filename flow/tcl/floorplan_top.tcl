source $::env(PROJECT_DIR)/flow/horcajo_dps/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_macro.lef
read_lef $platform/lef/$table_macro.lef
read_lef $::env(LANE_LEF)
set_thread_count $::env(NUM_CORES)

read_verilog $::env(NETLIST)
link_design horcajo_dps
read_sdc $::env(PROJECT_DIR)/constraints/horcajo_dps.func.sdc

# SIZE
# The partition row and the bank row set the outline.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
set lane [$db findMaster $partition_master]
set bank [$db findMaster $bank_macro]
set table [$db findMaster $table_macro]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]

set die_width [expr {8 * $lane_width + 7 * $top_channel + 2 * $top_edge}]
set die_height [expr {$top_strip + $lane_height + $top_band + $bank_height + $top_north_margin}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
puts [format "FLOORPLAN partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
    $lane_width $lane_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
remove_buffers

# MACROS
# Partitions in a row along the south edge, lane 0 westmost. Each bank stands
# at the west end of its partition's footprint, mirrored so that its pins face
# east toward the partition's bank port cluster. The table sits at the north
# centre beside the fourth bank, its pins facing east as well.
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc instance_of {master_name pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} { return [$inst getName] }
    }
    error "no instance of $master_name named $pattern"
}
set bank_y [snap [expr {$top_strip + $lane_height + $top_band}] 0.27]
for {set n 0} {$n < 8} {incr n} {
    set x [snap [expr {$top_edge + $n * ($lane_width + $top_channel)}] 0.054]
    place_macro -macro_name [instance_of $partition_master u_lane$n] -location [list $x $top_strip] -orientation R0
    place_macro -macro_name [instance_of $bank_macro u_bank$n/*] -location [list $x $bank_y] -orientation MY
}
set table_x [snap [expr {$top_edge + 3 * ($lane_width + $top_channel) + $bank_width + $table_gap}] 0.054]
set table_y [snap [expr {$bank_y + $bank_height - [microns [$table getHeight]]}] 0.27]
place_macro -macro_name [instance_of $table_macro u_coef/*] -location [list $table_x $table_y] -orientation MY

# CLOCK ENTRY
# The clock muxes are held to the northeast corner, beside their ports, so
# that the trees start there. The reset synchronizers are placed with their
# loads, since their flops are port registers that must take a leaf near the
# mean (at the corner the core one was clocked 90 ps late).
set corner_box [list [expr {round(($die_width - $entry_region) * $dbu)}] [expr {round(($die_height - $entry_region) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set region [odb::dbRegion_create $block clock_entry]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$corner_box
set group [odb::dbGroup_create $region clock_entry]
set held 0
foreach pattern $entry_cells {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr held
        }
    }
}
puts "FLOORPLAN $held clock entry cells held at the northeast corner"

# PINS
# Each lane's ports take the stretch of the south edge under their own
# partition, and the clock entry the east end of the north edge.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
for {set n 0} {$n < 8} {incr n} {
    set start [expr {$top_edge + $n * ($lane_width + $top_channel)}]
    set_io_pin_constraint -region bottom:$start-[expr {$start + $lane_width}] \
        -pin_names [pin_names [list rx_clk$n rx_rst_n$n lane${n}_data* lane${n}_ctrl]]
}
set_io_pin_constraint -region top:[expr {$die_width - $entry_span}]-$die_width -pin_names [pin_names $entry_pins]
# The east pins stay above the partition row, whose last partition leaves
# only the edge margin free beside it.
set_io_pin_constraint -region right:[expr {$top_strip + $lane_height + $top_band}]-$die_height -pin_names [pin_names {ahb_* hclk hresetn irq}]
set_io_pin_constraint -region top:[expr {0.25 * $die_width}]-[expr {$die_width - $entry_span}] \
    -pin_names [pin_names {m_axis_* frame_sync scan_in* scan_out*}]
place_pins -hor_layers [dict get $pin_layers east] -ver_layers [dict get $pin_layers north] \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance 2

# TAPS
source $::env(PROJECT_DIR)/flow/tcl/taps.tcl

# POWER
source $::env(PROJECT_DIR)/flow/tcl/pdn_top.tcl

# The repairs must not clone or resize the clock muxes, or the trees start
# from copies that the clock tree stage does not know. Supplies come first,
# because global_connect skips dont_touch cells.
set_dont_touch [get_cells {u_clock_entry/u_core_clock_mux/* u_clock_entry/u_ahb_clock_mux/*}]

write_db $::env(OUTPUT)
