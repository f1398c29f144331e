set check_name flat_timing
source [file join [file dirname [info script]] check_sessions.tcl]

# DRIVER
if {[info commands sta::find_timing_paths] eq ""} {
    set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "SS FF"}]
    set modes [expr {[info exists env(MODES)] ? $env(MODES) : "func shift"}]
    set sessions {}
    foreach mode $modes {
        foreach corner $corners { lappend sessions [list $corner $mode] }
    }
    set results [run_sessions [info script] $sessions]

    set failures {}
    puts ""
    puts [format "%-6s %-6s %-6s %10s %12s %10s %10s  %s" mode corner check "WNS ps" "TNS ps" violations endpoints "worst endpoint"]
    dict for {session rows} $results {
        lassign $session corner mode
        if {[llength $rows] != 2} { lappend failures "$mode $corner: [llength $rows] results, expected setup and hold" }
        foreach row $rows {
            lassign $row check worst total violations endpoints endpoint
            puts [format "%-6s %-6s %-6s %10s %12s %10d %10d  %s" $mode $corner $check [format_ps $worst] [format_ps $total] $violations $endpoints $endpoint]
            if {$worst < 0} { lappend failures "$mode $corner $check WNS [format_ps $worst] ps" }
        }
    }
    puts ""
    puts "Slack is with the SDC's uncertainty and derates, clocks propagated, at each corner's Liberty."
    finish $failures
}

# SESSION
if {[catch {source [file join [file dirname [info script]] sta_design.tcl]} message]} { session_fail $message }
set missing [unannotated_drivers]
if {[llength $missing]} { session_fail "[llength $missing] drivers without parasitics, first [lindex $missing 0]" }

# Worst slack and the sum of negative slacks come from the report commands,
# which print one number each.
proc reported_number {command} {
    set file $::env(LOG_DIR)/flat_timing_$::mode\_$::corner.number
    eval $command > $file
    set channel [open $file]
    set output [read $channel]
    close $channel
    file delete $file
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $output] -> value]} {
        session_fail "can't read '$command': [string trim $output]"
    }
    return $value
}

foreach {check side} {setup max hold min} {
    set worst [reported_number "report_worst_slack -$side -digits 3"]
    set total [reported_number "report_tns -$side -digits 3"]
    set violations [sta::endpoint_violation_count $side]
    set endpoints [sta::endpoint_count]
    if {$endpoints == 0} { session_fail "no timing endpoints" }
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    set endpoint [expr {$path_end eq "" ? "none" : [get_full_name [$path_end pin]]}]
    session_row $check $worst $total $violations $endpoints $endpoint
}

# Worst paths for the log
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
session_done
