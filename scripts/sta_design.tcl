# SESSION
set project $::env(PROJECT_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/asap7

proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "missing or empty input $path" }
    return $path
}

# LIBRARIES
# Every flavour at this corner. The SRAM views exist at typical only and the
# SDC derates them.
set cell_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
    dict for {family date} $cell_dates {
        read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib.gz]
    }
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
if {$design eq "horcajo_dps"} {
    read_liberty [input_file $platform/lib/NLDM/fakeram_256x128.lib]
    read_liberty [input_file $platform/lib/NLDM/fakeram7_64x256.lib]
}

# NETLISTS
# The top sees dps_lane as the lane's netlist, so the link is flat. A module
# that both netlists define would be silently taken from one of them.
proc module_names {path} {
    set file [open $path]
    set names [regexp -all -inline -line {^\s*module\s+(\S+)} [read $file]]
    close $file
    return [dict values [dict create {*}$names]]
}

read_verilog [input_file $::env(LANE_NETLIST)]
if {$design eq "horcajo_dps"} {
    read_verilog [input_file $::env(TOP_NETLIST)]
    set lane_modules [module_names $::env(LANE_NETLIST)]
    foreach name [module_names $::env(TOP_NETLIST)] {
        if {$name in $lane_modules} { error "module $name is defined by both netlists" }
    }
}
link_design $design

set lane_instances {}
if {$design eq "horcajo_dps"} {
    set lane_instances [get_cells -quiet -filter "ref_name == dps_lane" *]
    if {![llength $lane_instances]} { error "no dps_lane instance in $::env(TOP_NETLIST)" }
}

# A cell count needs the netlists alone.
if {[info exists netlist_only]} return

# PARASITICS
if {$design eq "horcajo_dps"} {
    read_spef [input_file $::env(TOP_PARASITICS)/$corner.spef]
    foreach instance $lane_instances {
        read_spef -path [get_full_name $instance] [input_file $::env(LANE_PARASITICS)/$corner.spef]
    }
} else {
    read_spef [input_file $::env(LANE_PARASITICS)/$corner.spef]
}

# CONSTRAINTS
# The trees exist, so the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc [input_file $project/constraints/$design.$mode.sdc]
set_propagated_clock [all_clocks]

# The top's SDC sees each lane through its timing view, which has no paths
# between its clocks. Flat, the lane's own crossing bounds are restored for
# every rx_clkN, as the lane's constraints give them for rx_clk.
if {$design eq "horcajo_dps" && $mode eq "func"} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk*]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk*]

    # The top's bound on rx_rst_nN ends at the lane pin, which is no endpoint
    # once flat. The lane bounds the same wire from its own pin.
    set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n*]
    set_false_path -hold -from [get_ports rx_rst_n*]
}

# In shift mode the lane's own constraints leave out the hold checks into the
# first stages of its synchronizers: what a first stage takes in shift mode
# reaches no chain and no output (the lane's shift-mode SDC gives the
# reason). Flat, the same exception is restored for every lane instance.
if {$design eq "horcajo_dps" && $mode eq "shift"} {
    foreach instance $lane_instances {
        set pattern [get_full_name $instance]/u_elastic/*sync*/stage1*/D
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "no synchronizer first stage matches $pattern" }
        set_false_path -hold -to $pins
    }
}

# ANNOTATION
# Drivers that have loads but no parasitics, as a list of pin names. Cells
# with an open output (clock tree dummy loads) have nothing to annotate.
proc unannotated_drivers {} {
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [[lindex $pin 0] net]
            set pins_with_loads 2
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [lindex [get_nets -quiet $name] 0]
            set pins_with_loads 1
        } else {
            error "unannotated driver $name not found"
        }
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] >= $pins_with_loads} { lappend missing $name }
    }
    return $missing
}
