source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
# Leave the scan enable free, so that its net is buffered like any other and
# the shift paths are seen by the repairs.
unset_case_analysis [get_ports scan_en]
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $::env(DONT_USE)

# TIE CELLS
# One tie cell for each load, beside it. A single TIELOx1 with 40 loads
# across the solver broke the slew limit at the fast corner (363 ps).
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 0.5 $tie_port
}

# PORT BUFFERS
# Each switching port meets a buffer, so that the level's ports see one known
# load and drive. Clock ports keep their tree's root buffer. The test mode
# input is freed from its case analysis while ports and wires are repaired,
# since a net held constant is neither buffered nor repaired.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
# A macro's output pin has no capacitance limit in its view, so long wires
# from the partitions are buffered by length as well as by slew.
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Functional mode as sign-off reads it, with the scan enable held low again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHECKS
# An unconstrained endpoint, a cell with an open supply pin or an illegal
# placement stops the flow here.
sta::with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "CHECK unconstrained endpoints"
}

# Repair buffers are joined to the supplies first.
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} { error "CHECK $open_supplies supply pins unconnected" }

write_db $::env(OUTPUT)
