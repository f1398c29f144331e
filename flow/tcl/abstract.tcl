source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)

# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC)]
set copy [open abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc abstract_$corner.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc abstract_$corner.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# One corner a session, or the fast view takes the slow clock-to-output.
write_timing_model -library_name $::env(LEVEL)_$corner $::env(LEVEL)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(LEVEL).lef
}
