source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)
set with_tables [info exists ::env(VIEW_DATA_TRANSITIONS)]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
# With the tables of abstract_tables.tcl, the port budgets are left out too,
# since the tables time every port from zero and OpenSTA can't unset a budget
# that has a reference pin. So are the output loads, which write_timing_model
# adds to the load of each point of its output tables (4 fF too many).
set dropped {set_driving_cell*}
if {$with_tables} { lappend dropped set_input_delay* set_output_delay* set_load* }
set copy_name [expr {$mode eq "func" ? "abstract_$corner.sdc" : "abstract_${mode}_$corner.sdc"}]
set source [open $::env(SDC)]
set copy [open $copy_name w]
foreach line [split [read $source] \n] {
    set keep 1
    foreach pattern $dropped {
        if {[string match $pattern [string trim $line]]} { set keep 0 }
    }
    if {$keep} { puts $copy $line }
}
close $source
close $copy
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $copy_name
    set_propagated_clock [all_clocks]
} else {
    read_sdc $copy_name
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# One corner a session, or the fast view takes the slow clock-to-output.
if {$mode eq "func"} {
    set view $::env(LEVEL)_$corner.lib
    if {$with_tables} { set view $::env(LEVEL)_$corner.model.lib }
    write_timing_model -library_name $::env(LEVEL)_$corner $view
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $::env(LEVEL).lef
    }
}

if {$with_tables} { source $::env(PROJECT_DIR)/flow/tcl/abstract_tables.tcl }
