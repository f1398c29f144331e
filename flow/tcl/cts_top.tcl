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

# TREE POINTS
# Eighths between the pins of each pair of partitions, quarters between the
# eighths, and the centre between the quarters.
set pin_x [lmap inst $partitions { lindex [location [$inst findITerm core_clk]] 0 }]
set eighths {}
for {set n 0} {$n < 8} {incr n 2} {
    lappend eighths [expr {([lindex $pin_x $n] + [lindex $pin_x [expr {$n + 1}]]) / 2}]
}
set quarters [list [expr {([lindex $eighths 0] + [lindex $eighths 1]) / 2}] [expr {([lindex $eighths 2] + [lindex $eighths 3]) / 2}]]
set centre [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2}]

# TRUNK
# From the mux west along the north edge, then south over the table to the
# centre of the band, with a repeater beside the mux, whose own drive is weak,
# and then evenly spaced repeaters at most trunk_step apart. Run along the
# band, the trunk took the M6 tracks that the east half of the tree needed,
# and lanes 4 to 7 were clocked 25 to 45 ps after lanes 0 to 3.
set mux_iterm ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set mux_iterm $iterm }
}
lassign [location $mux_iterm] mux_x mux_y
set run [expr {$mux_x - $centre}]
set length [expr {$run + $mux_y - $band_y}]
set segments [expr {int(ceil($length / ($trunk_step * $dbu)))}]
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
    set net [add_buffer $trunk_buffer clock_trunk_$index $net {*}$point]
    lappend trunk_nets $net
    incr index
}
set drop_net $net
set centre_net [add_buffer $trunk_buffer clock_trunk_centre $net $centre $band_y]
lappend trunk_nets $centre_net
puts "TRUNK [llength $points] repeaters from the mux at ([expr {$mux_x / $dbu}], [expr {$mux_y / $dbu}]) um to the centre at ([expr {$centre / $dbu}], [expr {$band_y / $dbu}]) um"

# BALANCED TREE TO THE PARTITIONS
# Each partition pin has a buffer of its own beside it. The router keeps a net
# that reaches a clock pin to the signal layers, and the branch nets, which
# reached two partitions, took 100 um of M2 at single width.
for {set half 0} {$half < 2} {incr half} {
    set quarter_net [add_buffer $trunk_buffer clock_quarter_$half $centre_net [lindex $quarters $half] $band_y]
    lappend trunk_nets $quarter_net
    for {set pair 0} {$pair < 2} {incr pair} {
        set eighth [expr {2 * $half + $pair}]
        set eighth_net [add_buffer $trunk_buffer clock_eighth_$eighth $quarter_net [lindex $eighths $eighth] $band_y]
        lappend trunk_nets $eighth_net
        dict set eighth_nets $eighth $eighth_net
        foreach lane [list [expr {2 * $eighth}] [expr {2 * $eighth + 1}]] {
            set partition [lindex $partitions $lane]
            lassign [location [$partition findITerm core_clk]] pin_x pin_y
            set pin_net [add_buffer $trunk_buffer clock_pin_[$partition getName] $eighth_net $pin_x [expr {$band_y - 2 * 0.27 * $dbu}]]
            lappend trunk_nets $pin_net
            [$partition findITerm core_clk] connect $pin_net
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

# LOCAL TREE
# Every other core clock sink hangs on a tap at the centre, fed from the
# trunk's drop ahead of the centre buffer. Fed from the centre, its delay
# chain loaded the east half of the tree, whose lanes came 34 ps late. The
# SRAM clock pins are kept off it while the tree is built, because the tree
# builder clocks macros on a tree of their own, well ahead of the registers.
set local_net [add_buffer $local_buffer clock_local_tap $drop_net $centre [expr {$band_y + 2 * 0.27 * $dbu}]]

# FAR TAPS
# Sinks more than far_radius east or west of the centre, which sit beside
# the outer partitions (the lockup latches at their chain outputs, and
# interface registers of the merge and the coefficient path), hang on a tap
# of the nearest eighth of the trunk instead, with a delay chain to the
# partitions' registers as the banks have. From the centre, the local tree
# reached them over level-two nets of 210 um, up to 672 ps at SS
# (top-route-6, flat). Clock gates stay on the centre tap with their rows.
set far_radius 100.0
set far_taps {}
set centre_sinks {}
foreach iterm $local_sinks {
    lassign [location $iterm] x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || abs($x - $centre) <= $far_radius * $dbu} {
        lappend centre_sinks $iterm
        continue
    }
    set nearest 0
    for {set eighth 1} {$eighth < 4} {incr eighth} {
        if {abs([lindex $eighths $eighth] - $x) < abs([lindex $eighths $nearest] - $x)} { set nearest $eighth }
    }
    dict lappend far_taps $nearest $iterm
}
foreach iterm $centre_sinks { $iterm connect $local_net }
set far_nets {}
set far_taps_names {}
foreach eighth [lsort -integer [dict keys $far_taps]] {
    set far_net [add_buffer $local_buffer clock_far_tap_$eighth [dict get $eighth_nets $eighth] \
        [lindex $eighths $eighth] [expr {$band_y + 2 * 0.27 * $dbu}]]
    foreach iterm [dict get $far_taps $eighth] { $iterm connect $far_net }
    lappend far_nets [$far_net getName]
    lappend far_taps_names clock_far_tap_$eighth
    puts "TRUNK far tap $eighth at [expr {[lindex $eighths $eighth] / $dbu}] um: [llength [dict get $far_taps $eighth]] sinks"
}

set tree_nets [concat [list [$local_net getName]] $far_nets]
foreach iterm $local_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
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
# Each bank takes its partition's branch through a chain of delay buffers,
# so that it is clocked with the partition's registers, which launch its write
# data and capture its read data. The chain starts on the band, so that the
# wire up to the bank hangs on the chain and not on the partitions' branch.
# The table takes a chain from the local tap, since the nearest leaf clocked
# it 127 ps after the top's registers.
set bank_pins {}
set bank_chains {}
set table_pins {}
foreach iterm $sram_pins {
    if {[[[$iterm getInst] getMaster] getName] eq $bank_macro} { lappend bank_pins $iterm } else { lappend table_pins $iterm }
}
foreach iterm $bank_pins {
    lassign [location $iterm] x y
    set nearest ""
    set nearest_distance 1e30
    foreach inst $partitions {
        lassign [location [$inst findITerm core_clk]] pin_x pin_y
        if {abs($pin_x - $x) < $nearest_distance} {
            set nearest $inst
            set nearest_distance [expr {abs($pin_x - $x)}]
        }
    }
    set branch [[[$block findInst clock_pin_[$nearest getName]] findITerm A] getNet]
    set name [string map {/ _} [[$iterm getInst] getName]]
    set net [add_buffer $local_buffer clock_${name}_band $branch $x $band_y]
    $iterm connect $net
    dict set bank_chains [[$iterm getInst] getName] [list $iterm $nearest]
    puts "TRUNK [[$iterm getInst] getName] on the branch of [$nearest getName]"
}
foreach iterm $table_pins {
    lassign [location [[$block findInst clock_local_tap] findITerm Y]] x y
    set name [string map {/ _} [[$iterm getInst] getName]]
    $iterm connect [add_buffer $local_buffer clock_${name}_start $local_net $x $y]
    puts "TRUNK [[$iterm getInst] getName] on the local tap"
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
# The top's registers and SRAMs must arrive with the partitions' registers,
# that is at the partition pin plus the partition's own insertion. The local
# tap is delayed by buffers until the mean arrivals meet.
proc placed_pin {name} {
    detailed_placement
    estimate_parasitics -placement
    return [pin_arrival $name]
}
proc placed_mean {clock} {
    detailed_placement
    estimate_parasitics -placement
    return [mean_clock_arrival $clock slow]
}
set target [partition_registers $partitions $partition_insertion_ps]
proc placed_tree_mean {tap} {
    detailed_placement
    estimate_parasitics -placement
    return [tree_mean_arrival $tap]
}
foreach tap $far_taps_names {
    set count [balance_chain $tap/A ${tap}_delay_ [list placed_tree_mean $tap] $target $balance_tolerance $delay_buffer]
    puts [format "TRUNK %s: sinks at %.1f ps against the partitions' registers at %.1f ps, %d delay buffers" \
        $tap [tree_mean_arrival $tap] $target $count]
}
set count [balance_chain clock_local_tap/A clock_local_delay_ {placed_mean core_clk} $target $balance_tolerance $delay_buffer]
puts [format "TRUNK partition registers %.1f ps, top registers %.1f ps, %d delay buffers on the local tap" \
    $target [mean_clock_arrival core_clk slow] $count]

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

# The table takes a chain from the local tap until it is clocked with the
# top's registers.
set target [mean_clock_arrival core_clk slow]
foreach iterm $table_pins {
    set pin [iterm_name $iterm]
    set count [balance_chain $pin clock_[string map {/ _} [[$iterm getInst] getName]]_delay_ [list placed_pin $pin] $target $balance_tolerance $delay_buffer]
    puts [format "TRUNK %s clocked at %.1f ps against the top's registers at %.1f ps, %d buffers" [[$iterm getInst] getName] [pin_arrival $pin] $target $count]
}

# Each bank's chain grows until the bank is clocked with its partition's
# registers.
dict for {bank chain} $bank_chains {
    lassign $chain iterm partition
    set target [expr {[pin_arrival [$partition getName]/core_clk] + $partition_insertion_ps}]
    set pin [iterm_name $iterm]
    set count [balance_chain $pin clock_[string map {/ _} $bank]_delay_ [list placed_pin $pin] $target $balance_tolerance $delay_buffer]
    puts [format "TRUNK %s clocked at %.1f ps against its partition's registers at %.1f ps, %d buffers" $bank [pin_arrival $pin] $target $count]
}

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
