source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)
set with_tables [info exists ::env(VIEW_DATA_TRANSITIONS)]

# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the SDC without set_driving_cell.
# With the tables below, the port budgets are left out too, since the tables
# time every port from zero and OpenSTA can't unset a budget that has a
# reference pin. So are the output loads: write_timing_model adds the SDC's
# load to the load of each point of its output tables (4 fF too many).
set dropped {set_driving_cell*}
if {$with_tables} { lappend dropped set_input_delay* set_output_delay* set_load* }
set source [open $::env(SDC)]
set copy [open abstract_$corner.sdc w]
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
    read_sdc abstract_$corner.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc abstract_$corner.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# One corner a session, or the fast view takes the slow clock-to-output.
set view $::env(LEVEL)_$corner.lib
if {$with_tables} { set view $::env(LEVEL)_$corner.model.lib }
write_timing_model -library_name $::env(LEVEL)_$corner $view
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(LEVEL).lef
}
if {!$with_tables} return

# TABLES OVER TRANSITION
# The model above has one setup and one hold value an input, at zero
# transition and without the derates, and the late arc alone at each output.
# Each check is timed again here from the input port at every point of the
# grid, one clock at a time, with the SDC's derates and no uncertainty: the
# setup value is the period less the port's setup slack, the hold value the
# negated hold slack. The outputs are timed without derates, since the top
# derates the view's delay arcs itself, for the late and the early arrival
# at no load. Their load tables are the model's, moved by the difference.
proc clock_ports_of {clock} {
    set ports {}
    foreach source [get_property $clock sources] {
        lappend ports [get_ports [get_full_name $source]]
    }
    return $ports
}

set clock_names {}
foreach clock [all_clocks] {
    foreach port [clock_ports_of $clock] { lappend clock_names [get_full_name $port] }
}
# Ports held by case analysis have no timing.
set data_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_names && [sta::pin_sim_logic_value [sta::find_pin $name]] eq "X"} { lappend data_ports $port }
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from ne $to} { set_false_path -from $from -to $to }
    }
}

set clock_transitions $::env(VIEW_CLOCK_TRANSITIONS)
set data_transitions $::env(VIEW_DATA_TRANSITIONS)
set tables [open $::env(LEVEL)_$corner.tables w]
puts $tables [list grid $clock_transitions $data_transitions]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set period [get_property $clock period]
    set source_ports [clock_ports_of $clock]
    set_input_delay 0 -clock $clock $data_ports
    foreach clock_transition $clock_transitions {
        set_input_transition $clock_transition $source_ports
        foreach data_transition $data_transitions {
            set_input_transition $data_transition $data_ports
            foreach port $data_ports {
                set values {}
                foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                    lappend values [get_property $port $property]
                }
                lassign $values setup_rise setup_fall hold_rise hold_fall
                if {[string match *INF* $setup_rise$setup_fall$hold_rise$hold_fall]} continue
                puts $tables [list check [get_full_name $port] $name $clock_transition $data_transition \
                    [expr {$period - $setup_rise}] [expr {$period - $setup_fall}] [expr {-$hold_rise}] [expr {-$hold_fall}]]
            }
        }
    }
    unset_input_delay -clock $clock $data_ports
}

unset_timing_derate
set_input_transition 0 $data_ports
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set period [get_property $clock period]
    set source_ports [clock_ports_of $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach clock_transition $clock_transitions {
        set_input_transition $clock_transition $source_ports
        foreach port [all_outputs] {
            set values {}
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                lappend values [get_property $port $property]
            }
            lassign $values late_rise late_fall early_rise early_fall
            if {[string match *INF* $late_rise$late_fall$early_rise$early_fall]} continue
            puts $tables [list output [get_full_name $port] $name $clock_transition \
                [expr {$period - $late_rise}] [expr {$period - $late_fall}] $early_rise $early_fall]
        }
    }
    unset_output_delay -clock $clock [all_outputs]
}
close $tables

puts [exec python3 $::env(PROJECT_DIR)/flow/view_tables.py $view $::env(LEVEL)_$corner.tables $::env(LEVEL)_$corner.lib]
