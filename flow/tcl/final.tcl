source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
file mkdir reports

# DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def 6_final.def
write_verilog 6_final.v

# EXTRACTION
# ASAP7 has one rule set, so both corners take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL).spef
foreach scene {slow fast} {
    read_spef -corner $scene $::env(LEVEL).spef
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
    report_checks -path_delay max -format end -group_path_count 5 -scenes $scene
    report_checks -path_delay min -format end -group_path_count 5 -scenes $scene
}
report_checks -path_delay max -scenes slow
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CLOCK INSERTION
# The mean register arrival of each clock, counted from its port, for the
# level above, which balances its own registers to it.
set insertion [open clock_insertion.tcl w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set times [::clock_arrival::at_vertex [lindex [$port vertices] 0] rise]
    if {![dict exists $times $name slow]} continue
    set port_arrival [expr {[dict get $times $name slow] * 1e12}]
    set mean [mean_clock_arrival $name slow]
    puts $insertion [format "set clock_insertion_ps(%s) %.1f" $name [expr {$mean - $port_arrival}]]
}
close $insertion

