# Functional repairs on the routed database, judged on extracted wires:
# slew, setup and hold. Only new and resized cells move. The shift-mode
# repairs and the routing follow in eco_route.tcl, since one session cannot
# read both modes' constraints.
source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs_corners.tcl
source $::env(PROJECT_DIR)/flow/tcl/eco_place.tcl
source $::env(PROJECT_DIR)/flow/tcl/clock_balance.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
# The hold buffers are barred with the other xp cells, and freed for hold
# repair alone: freed during wire repair, HB1xp67 was taken as a wire buffer
# (top-route-8).
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
file mkdir reports
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef eco_routed.spef
foreach scene {slow fast} { read_spef -corner $scene eco_routed.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
report_state BEFORE

remove_fillers
set before [placement_state $block]

# The detailed placer is set up with every cell locked, since insert_buffer
# -location legalizes through it.
legalize_changed $block $before setup

# CLOCK SLEW
set clock_slew_limit 60               ;# ps at SS, where sign-off allows 60 at TT
fix_clock_slew $block $clock_slew_limit $local_buffer clock_slew_

# REPAIRS
# The test mode input is freed while wires are repaired, as in the flow, and
# the scan enable while hold is, so that shift paths are repaired too.
set eco_slew_margin 5                 ;# percent
set eco_setup_margin 3                ;# ps
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
report_state AFTER

# PLACEMENT
legalize_changed $block $before functional

write_db $::env(OUTPUT)
