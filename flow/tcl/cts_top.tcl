source $::env(PROJECT_DIR)/flow/horcajo_dps/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PARTITION_INSERTION)
source $::env(PROJECT_DIR)/flow/tcl/clock_balance.tcl
set partition_insertion_ps $clock_insertion_ps(core_clk)
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}
proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}
proc add_buffer {master name input_net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    set output_net [clock_net ${name}_out]
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output_net
}

# CORE CLOCK SINKS
# The core clock net leaves the clock mux at the northeast corner. Its sinks
# are split into the eight partition pins, which the trunk feeds, and every
# other sink, which a local tree feeds from the centre of the band.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [lindex [$inst getLocation] 0] $inst]
    }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]
set root_net [[[lindex $partitions 0] findITerm core_clk] getNet]
set partition_pins {}
set local_sinks {}
set sram_pins {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partition_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    } else {
        lappend local_sinks $iterm
    }
}
puts "TRUNK [llength $partition_pins] partition pins, [llength $sram_pins] SRAM clock pins, [llength $local_sinks] other sinks"

# BAND
# The trunk runs along the band between the partition row and the bank row.
set partition_top 0
set bank_bottom [$block getDieArea]
set bank_bottom [$bank_bottom yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $partition_master} { set partition_top [expr {max($partition_top, [$box yMax])}] }
    if {$master eq $bank_macro} { set bank_bottom [expr {min($bank_bottom, [$box yMin])}] }
}
set band_y [expr {($partition_top + $bank_bottom) / 2}]

# TREE LINE
# The inverters of the tree from the centre to the eighths stand on a line
# above the banks' lower edge, in the top's rows between the banks, and not on
# the band. On the band the router took every one of these nets up to free M6
# tracks 19 um north over the banks and down again, so each stage of 79 um of
# M6 carried 37 um of M5 as well and took 31 to 48 ps, against 15 to 28 ps
# for the trunk's 78 um (top-route-10). On this line the M6 run starts at the
# driver, and one drop to the partition pins is left on each eighth net.
# The quarters and eighths stand on a second line, tree_line_step north of
# the first, since the net from a quarter to its inner eighth runs back over
# the span of the net from the middle to that quarter. On one line the two
# nets met in the same rows, and the router took one of them 15 um north and
# back (middle_1 and quarter_3 in top-route-11).
set tree_y [expr {$bank_bottom + round($tree_above_banks * $dbu)}]
set outer_y [expr {$tree_y + round($tree_line_step * $dbu)}]
set bank_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $partition_master} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $outer_y && [$box yMax] >= $tree_y} {
        lappend bank_spans [list [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box xMax] + round($macro_halo * $dbu)}]]
    }
}
proc tree_point {x} {
    foreach span $::bank_spans {
        lassign $span low high
        if {$x >= $low && $x <= $high} {
            error "CHECK tree point at x [expr {$x / $::dbu}] um falls on a memory at the tree line"
        }
    }
    return $x
}

# TREE POINTS
# Eighths between the pins of each pair of partitions, quarters between the
# eighths, and the centre between the quarters.
set pin_x_list [lmap inst $partitions { lindex [location [$inst findITerm core_clk]] 0 }]
set eighths {}
for {set n 0} {$n < 8} {incr n 2} {
    lappend eighths [expr {([lindex $pin_x_list $n] + [lindex $pin_x_list [expr {$n + 1}]]) / 2}]
}
set quarters [list [expr {([lindex $eighths 0] + [lindex $eighths 1]) / 2}] [expr {([lindex $eighths 2] + [lindex $eighths 3]) / 2}]]
set centre [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2}]

# TRUNK
# From the mux west along the north edge, then south over the table to the
# centre of the band, in evenly spaced inverters at most trunk_step apart.
# Every driver of the trunk and its tree is an inverter, and every path from
# the mux to a partition pin passes an even number of them, so that both edges
# arrive together. A buffer passes its falling edge more slowly, and in
# top-route-9 the falling edge reached the partition pins 34 ps after the
# rising one.
set mux_iterm ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set mux_iterm $iterm }
}
lassign [location $mux_iterm] mux_x mux_y
set run [expr {$mux_x - $centre}]
set length [expr {$run + $mux_y - $tree_y}]
set segments [expr {int(ceil($length / ($trunk_step * $dbu)))}]
if {$segments % 2} { incr segments }
set points [list [list $mux_x $mux_y]]
for {set segment 1} {$segment < $segments} {incr segment} {
    set along [expr {$length * $segment / $segments}]
    if {$along <= $run} {
        lappend points [list [expr {$mux_x - $along}] $mux_y]
    } else {
        lappend points [list $centre [expr {$mux_y - ($along - $run)}]]
    }
}
foreach iterm [concat $partition_pins $sram_pins $local_sinks] { $iterm disconnect }
set net $root_net
set trunk_nets [list $root_net]
set index 0
foreach point $points {
    set net [add_buffer $trunk_inverter clock_trunk_$index $net {*}$point]
    lappend trunk_nets $net
    incr index
}
set centre_net [add_buffer $trunk_inverter clock_trunk_centre $net [tree_point $centre] $tree_y]
lappend trunk_nets $centre_net
puts "TRUNK [llength $points] inverters from the mux at ([expr {$mux_x / $dbu}], [expr {$mux_y / $dbu}]) um to the centre at ([expr {$centre / $dbu}], [expr {$tree_y / $dbu}]) um"

# BALANCED TREE TO THE PARTITIONS
# Each inverter of the tree drives one direction: two beside the centre, one
# for each half, a second one half-way along each half, and two at each
# quarter, one for each eighth. A quarter inverter that drove both of its
# eighths, 158 um of wire from the middle, took 87 to 94 ps, and a half
# inverter that drove 158 um of M6 to one quarter still took 76 to 93 ps,
# where the trunk's 78 um took 15 to 28 ps (top-route-10). Each partition pin
# has an inverter of its own beside it, and a second one of the same kind on
# the same eighth net, the region driver, starts the clock of every top sink
# in that partition's column, so that every eighth net has the same four
# loads. From the mux to a partition pin there are the trunk's inverters, the
# centre, two for the half, a quarter, an eighth and a pin inverter, an even
# count.
set region_nets {}
for {set half 0} {$half < 2} {incr half} {
    set half_net [add_buffer $trunk_inverter clock_half_$half $centre_net $centre $tree_y]
    lappend trunk_nets $half_net
    set half_net [add_buffer $trunk_inverter clock_middle_$half $half_net \
        [tree_point [expr {($centre + [lindex $quarters $half]) / 2}]] $tree_y]
    lappend trunk_nets $half_net
    for {set pair 0} {$pair < 2} {incr pair} {
        set eighth [expr {2 * $half + $pair}]
        set quarter_net [add_buffer $trunk_inverter clock_quarter_$eighth $half_net [tree_point [lindex $quarters $half]] $outer_y]
        lappend trunk_nets $quarter_net
        set eighth_net [add_buffer $trunk_inverter clock_eighth_$eighth $quarter_net [tree_point [lindex $eighths $eighth]] $outer_y]
        lappend trunk_nets $eighth_net
        foreach lane [list [expr {2 * $eighth}] [expr {2 * $eighth + 1}]] {
            set partition [lindex $partitions $lane]
            lassign [location [$partition findITerm core_clk]] pin_x pin_y
            set pin_net [add_buffer $trunk_inverter clock_pin_[$partition getName] $eighth_net $pin_x [expr {$band_y - 2 * 0.27 * $dbu}]]
            lappend trunk_nets $pin_net
            [$partition findITerm core_clk] connect $pin_net
            set region_net [add_buffer $trunk_inverter clock_region_$lane $eighth_net $pin_x [expr {$band_y + 2 * 0.27 * $dbu}]]
            lappend trunk_nets $region_net
            lappend region_nets $region_net
        }
    }
}

# SCAN CLOCK PORT BUFFER
# buffer_ports leaves clock inputs alone, and insert_buffer refuses the
# dont_touch clock muxes behind scan_clk, so its buffer is put in by hand.
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set scan_clk_loads [$scan_clk_net getITerms]
lassign [location [lindex $scan_clk_loads 0]] x y
set scan_clk_buffered [add_buffer $local_buffer scan_clk_port_buffer $scan_clk_net $x $y]
foreach iterm $scan_clk_loads {
    set mux [$iterm getInst]
    set held [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    $iterm disconnect
    $iterm connect $scan_clk_buffered
    $mux setDoNotTouch $held
}

# REGION TAPS
# Every other core clock sink joins the region of the nearest partition pin.
# Each region has a tap at the centroid of its sinks, fed from its region
# driver through a chain of inverter pairs that the balance below sets, and the
# tree builder makes a small tree under each tap. In top-route-9 one tree from
# the centre served 1,339 registers over 200 um and spread them over 72 ps.
set region_sinks {}
foreach iterm $local_sinks {
    lassign [location $iterm] x y
    set nearest 0
    for {set lane 1} {$lane < 8} {incr lane} {
        set lane_x [lindex $pin_x_list $lane]
        if {abs($lane_x - $x) < abs([lindex $pin_x_list $nearest] - $x)} { set nearest $lane }
    }
    dict lappend region_sinks $nearest $iterm
}
# A sink more than far_radius from its region's centroid goes to a tap of
# its own group, on a grid of far_grid, fed from the same region driver. Two
# reset synchronizer registers at the north edge stretched one branch of
# region 4's tree over 95 um, and its leaves came 60 to 90 ps late
# (top-route-10).
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
set far_radius 60.0
set far_grid 40.0
set tree_nets {}
set region_taps {}
dict for {lane sinks} $region_sinks {
    lassign [centroid $sinks] centre_x centre_y
    set groups [dict create 0 {}]
    foreach iterm $sinks {
        lassign [location $iterm] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $far_radius * $dbu} {
            dict lappend groups 0 $iterm
        } else {
            dict lappend groups [list [expr {int($x / ($far_grid * $dbu))}] [expr {int($y / ($far_grid * $dbu))}]] $iterm
        }
    }
    set index 0
    dict for {key group} $groups {
        if {![llength $group]} continue
        set name [expr {$index ? "clock_tap_${lane}_$index" : "clock_tap_$lane"}]
        lassign [centroid $group] x y
        set tap_net [add_buffer $local_buffer $name [lindex $region_nets $lane] $x $y]
        foreach iterm $group { $iterm connect $tap_net }
        lappend tree_nets [$tap_net getName]
        lappend region_taps $name
        puts [format "TRUNK region %d: %s for %d sinks at (%.1f, %.1f) um" $lane $name [llength $group] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr index
    }
}

# AHB TREE
# The AHB registers hang on a tap of their own at their centroid. Registers
# far from it move beside the tap: the AHB reset synchronizer, placed beside
# the hclk mux, and address-phase registers that the placer keeps by the
# AHB pins, whose inputs have half a cycle. The tree builder clones a tap
# towards a distant group of sinks and leaves the clone's net with no tree.
set ahb_root [$block findNet ahb_clock]
set ahb_sinks {}
set ahb_sum_x 0.0
set ahb_sum_y 0.0
set ahb_count 0
foreach iterm [$ahb_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend ahb_sinks $iterm
    if {[string match $ahb_reset_sync [[$iterm getInst] getName]]} continue
    lassign [location $iterm] x y
    set ahb_sum_x [expr {$ahb_sum_x + $x}]
    set ahb_sum_y [expr {$ahb_sum_y + $y}]
    incr ahb_count
}
set ahb_x [expr {$ahb_sum_x / $ahb_count}]
set ahb_y [expr {$ahb_sum_y / $ahb_count}]
set moved 0
foreach iterm $ahb_sinks {
    set inst [$iterm getInst]
    lassign [location $iterm] x y
    set distance [expr {(abs($x - $ahb_x) + abs($y - $ahb_y)) / $dbu}]
    if {$distance < $ahb_sink_radius && ![string match $ahb_reset_sync [$inst getName]]} continue
    $inst setLocation [expr {round($ahb_x + ($moved % 8) * 2.0 * $dbu)}] [expr {round($ahb_y + (2 + $moved / 8) * 0.27 * $dbu)}]
    incr moved
}
foreach iterm $ahb_sinks { $iterm disconnect }
set ahb_net [add_buffer $local_buffer clock_ahb_tap $ahb_root $ahb_x $ahb_y]
foreach iterm $ahb_sinks { $iterm connect $ahb_net }
lappend tree_nets [$ahb_net getName]
puts [format "TRUNK AHB tap at (%.1f, %.1f) um for %d sinks, %d distant ones moved beside it" \
    [expr {$ahb_x / $dbu}] [expr {$ahb_y / $dbu}] [llength $ahb_sinks] $moved]
# Leaf clusters are kept small: at the stock 50 um, one leaf buffer reached
# registers 30 um apart on low metal and their clock slew was 74 ps.
clock_tree_synthesis -clk_nets [lsort -unique $tree_nets] \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -balance_levels \
    -sink_clustering_max_diameter $cts_cluster_diameter

# A net that the tree builder clones is left without a tree: stop here.
foreach net [$block getNets] {
    if {[string match clonenet_* [$net getName]]} {
        error "CHECK the tree builder cloned a clock driver: [$net getName] with [llength [$net getITerms]] pins"
    }
}

# SRAM CLOCK PINS
# Each SRAM hangs on the region driver of the nearest partition pin through a
# buffer on the band and a chain of inverter pairs ahead of its clock pin, so
# that it is clocked with the partitions' registers, which launch a bank's
# write data and capture its read data.
set sram_chains {}
foreach iterm $sram_pins {
    lassign [location $iterm] x y
    set nearest 0
    for {set lane 1} {$lane < 8} {incr lane} {
        if {abs([lindex $pin_x_list $lane] - $x) < abs([lindex $pin_x_list $nearest] - $x)} { set nearest $lane }
    }
    set name [string map {/ _} [[$iterm getInst] getName]]
    set net [add_buffer $local_buffer clock_${name}_band [lindex $region_nets $nearest] $x $band_y]
    $iterm connect $net
    lappend sram_chains $iterm
    puts "TRUNK [[$iterm getInst] getName] on region $nearest"
}

# NON-DEFAULT RULE
# Double spacing on the trunk and its tree, at the layers' own width. The
# width tables of M6 and M7 allow 32 nm and then 160 nm, and the deck flags
# the double width (64 nm) at line ends (M6.W.3). At double width on M5 the
# detailed router left 39 shapes that break the rectangles-only rule.
create_ndr -name trunk_rule -spacing *2
foreach net $trunk_nets { assign_ndr -ndr trunk_rule -net [$net getName] }

# Long clock wires are buffered ahead of the balance, since the AHB root runs
# 300 um from its mux, and unbuffered it read 160 ps late, so the AHB tap was
# short of its delay once repaired.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# BALANCE
# Every region tap and every SRAM is delayed by inverter pairs until it is
# clocked with the partitions' registers: their pins plus the partition's own
# insertion.
proc placed_pin {name} {
    detailed_placement
    estimate_parasitics -placement
    return [pin_arrival $name]
}
proc placed_tree_mean {tap} {
    detailed_placement
    estimate_parasitics -placement
    return [tree_mean_arrival $tap]
}
foreach tap $region_taps {
    set count [balance_leaves $tap 7.0 14.0 {detailed_placement; estimate_parasitics -placement}]
    puts "TRUNK $tap: $count pairs at its early leaves"
}
set target [partition_registers $partitions $partition_insertion_ps]
foreach tap $region_taps {
    set count [balance_pairs $tap/A ${tap}_delay_ [list placed_tree_mean $tap] $target $balance_tolerance]
    puts [format "TRUNK %s: sinks at %.1f ps against the partitions' registers at %.1f ps, %d pairs" \
        $tap [placed_tree_mean $tap] $target $count]
}
foreach iterm $sram_chains {
    set pin [iterm_name $iterm]
    set name [string map {/ _} [[$iterm getInst] getName]]
    set count [balance_pairs $pin clock_${name}_delay_ [list placed_pin $pin] $target $balance_tolerance]
    puts [format "TRUNK %s clocked at %.1f ps against the partitions' registers at %.1f ps, %d pairs" \
        [[$iterm getInst] getName] [placed_pin $pin] $target $count]
}

# The AHB tap is delayed in the same way, so that in shift mode, where
# scan_clk drives both clock muxes, the AHB registers are clocked with the core
# registers that their scan paths reach. hclk has its own port, so the
# insertion is counted from each mux's output.
proc insertion_from {clock mux_pin} {
    return [expr {[mean_clock_arrival $clock slow] - [pin_arrival $mux_pin $clock]}]
}
proc placed_insertion {clock mux_pin} {
    detailed_placement
    estimate_parasitics -placement
    return [insertion_from $clock $mux_pin]
}
set core_mux [iterm_name [net_driver [$block findNet $core_clock_net]]]
set ahb_mux [iterm_name [net_driver [$block findNet $ahb_clock_net]]]
set target [insertion_from core_clk $core_mux]
set count [balance_chain clock_ahb_tap/A clock_ahb_delay_ [list placed_insertion hclk $ahb_mux] $target $balance_tolerance $delay_buffer 60]
puts [format "TRUNK from the muxes: core registers %.1f ps, AHB registers %.1f ps, %d delay buffers on the AHB tap" \
    $target [insertion_from hclk $ahb_mux] $count]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Nothing can be inserted ahead of the dont_touch clock muxes, so the repairs
# here and after routing must leave the clock ports' nets into them alone,
# through any port buffers. The tree builder and repair_clock_nets, which stop
# on a dont_touch net, still need them free.
proc hold_clock_net {net} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            hold_clock_net [[$inst findITerm Y] getNet]
        }
    }
}
foreach port {core_clk scan_clk hclk} {
    hold_clock_net [[$block findBTerm $port] getNet]
}

# The trunk is balanced here, so later repairs leave its nets alone. At the
# last build, wire repair at global route put length buffers on three of the
# four branch nets.
foreach net $trunk_nets { $net setDoNotTouch 1 }

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max
report_design_area

write_db $::env(OUTPUT)
