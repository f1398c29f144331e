# TABLES OVER TRANSITION
# The model that abstract.tcl writes has one setup and one hold value an
# input, at zero transition and without the derates, and the late arc alone
# at each output. Here each check is timed again from the input port at every
# point of the grid, one clock at a time, with the SDC's derates and no
# uncertainty. The setup value is the period less the port's setup slack,
# the hold value the negated hold slack. The outputs are timed without
# derates, since the top derates the view's delay arcs itself, for the late
# and the early arrival at no load; their load tables are the model's, moved
# by the difference. A session in shift mode times the checks alone, and
# flow/view_tables.py merges the model and both modes' tables into the view.
proc clock_ports_of {clock} {
    set ports {}
    foreach source [get_property $clock sources] {
        lappend ports [get_ports [get_full_name $source]]
    }
    return $ports
}

set clock_names {}
foreach clock [all_clocks] {
    set ports [clock_ports_of $clock]
    if {[llength $ports] != 1} { error "clock [get_full_name $clock] has [llength $ports] source ports, a view arc needs one" }
    lappend clock_names [get_full_name [lindex $ports 0]]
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

# CHECKS
set clock_transitions $::env(VIEW_CLOCK_TRANSITIONS)
set data_transitions $::env(VIEW_DATA_TRANSITIONS)
set tables [open $::env(LEVEL)_$corner.$mode.tables w]
puts $tables [list grid $clock_transitions $data_transitions]
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set source_ports [clock_ports_of $clock]
    set name [get_full_name [lindex $source_ports 0]]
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

if {$mode ne "func"} {
    close $tables
    return
}

# OUTPUTS
unset_timing_derate
set_input_transition 0 $data_ports
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set source_ports [clock_ports_of $clock]
    set name [get_full_name [lindex $source_ports 0]]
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
