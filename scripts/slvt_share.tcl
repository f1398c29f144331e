set check_name slvt_share
source [file join [file dirname [info script]] check_sessions.tcl]

# DRIVER
set share_limit 28.0

if {[info commands sta::find_timing_paths] eq ""} {
    set results [run_sessions [info script] {{SS count}}]
    set rows [dict get $results {SS count}]
    set failures {}
    if {![llength $rows]} { lappend failures "no cells counted" }
    puts ""
    puts [format "%-28s %8s %8s %8s %8s %9s %10s" level cells SLVT LVT RVT excluded "SLVT share"]
    foreach row $rows {
        lassign $row kind level cells slvt lvt rvt excluded
        if {$kind eq "OTHER"} { lappend failures "cell $level is no ASAP7 standard cell or known macro"; continue }
        if {$cells == 0} { lappend failures "$level has no standard cells"; continue }
        set share [expr {100.0 * $slvt / $cells}]
        puts [format "%-28s %8d %8d %8d %8d %9d %9.2f%%" $level $cells $slvt $lvt $rvt $excluded $share]
        if {$share >= $share_limit} { lappend failures "$level SLVT share [format %.2f $share]%" }
    }
    puts ""
    puts "Cells are standard cell instances. Taps, fillers, decaps and tie cells are excluded, because"
    puts "they drive no signal or only a constant and never switch. Macros are not cells."
    puts "Limit: SLVT under [format %.1f $share_limit]% of cells at each level and over the whole design."
    finish $failures
}

# SESSION
set netlist_only 1
if {[catch {source [file join [file dirname [info script]] sta_design.tcl]} message]} { session_fail $message }

set excluded_patterns {TAPCELL* FILLER* DECAP* TIEHI* TIELO*}
set macro_patterns {fakeram* dps_lane}

# {level {slvt lvt rvt excluded}}
set counts {}
set others {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
    set instance [$instances next]
    set cell [[$instance cell] name]
    set name [get_full_name $instance]
    set level [expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : $design}]
    if {![dict exists $counts $level]} { dict set counts $level {0 0 0 0} }
    set kind ""
    foreach pattern $excluded_patterns { if {[string match $pattern $cell]} { set kind 3 } }
    if {$kind eq ""} {
        switch -regexp -- $cell {
            {_ASAP7_75t_SL$} { set kind 0 }
            {_ASAP7_75t_L$} { set kind 1 }
            {_ASAP7_75t_R$} { set kind 2 }
        }
    }
    if {$kind eq ""} {
        set macro 0
        foreach pattern $macro_patterns { if {[string match $pattern $cell]} { set macro 1 } }
        if {!$macro} { dict set others $cell 1 }
        continue
    }
    dict set counts $level [lreplace [dict get $counts $level] $kind $kind [expr {[lindex [dict get $counts $level] $kind] + 1}]]
}
$instances finish
foreach cell [dict keys $others] { session_row OTHER $cell }
if {![dict size $counts]} { session_fail "no leaf instances in $design" }

proc count_row {label values} {
    lassign $values slvt lvt rvt excluded
    session_row LEVEL $label [expr {$slvt + $lvt + $rvt}] $slvt $lvt $rvt $excluded
}

set whole {0 0 0 0}
foreach level [lsort -dictionary [dict keys $counts]] {
    set values [dict get $counts $level]
    set label [expr {$level eq $design ? "$design own cells" : "$level (dps_lane)"}]
    count_row $label $values
    set whole [lmap total $whole value $values { expr {$total + $value} }]
}
if {[llength $lane_instances]} {
    if {[dict size $counts] != [llength $lane_instances] + 1} { session_fail "cells found in [dict size $counts] levels for [llength $lane_instances] lanes and the top" }
    count_row "whole design" $whole
}
session_done
