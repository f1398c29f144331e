set check_name gray_bus_report
source [file join [file dirname [info script]] check_sessions.tcl]

# DRIVER
# Delay limit and bit-to-bit skew of a Gray bus, in ps.
set delay_limit 800.0
set skew_limit 150.0

if {[info commands sta::find_timing_paths] eq ""} {
    set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "SS FF"}]
    set sessions {}
    foreach corner $corners { lappend sessions [list $corner func] }
    set results [run_sessions [info script] $sessions]

    # Bits of each bus: {corner bus} -> list of {bit late early late_latency early_latency}
    set buses {}
    set copies {}
    dict for {session rows} $results {
        set corner [lindex $session 0]
        foreach row $rows {
            lassign $row kind bus bit start end late early late_latency early_latency
            if {$kind eq "COPY"} { dict set copies $bus $corner 0; continue }
            dict lappend buses [list $corner $bus] [list $bit $late $early $late_latency $early_latency]
            dict set copies [lindex [split $bus |] 0] $corner 1
        }
    }
    set failures {}
    if {![dict size $buses]} { lappend failures "no Gray bus found" }

    puts ""
    puts [format "%-6s %-44s %4s %9s %9s %9s %11s" corner bus bits "max ps" "min ps" "skew ps" "skew+clk ps"]
    dict for {key bits} $buses {
        lassign $key corner bus
        set lates {}
        set earlies {}
        set clocked_lates {}
        set clocked_earlies {}
        set indices {}
        foreach bit $bits {
            lassign $bit index late early late_latency early_latency
            lappend indices $index
            lappend lates $late
            lappend earlies $early
            lappend clocked_lates [expr {$late + $late_latency}]
            lappend clocked_earlies [expr {$early + $early_latency}]
        }
        set longest [tcl::mathfunc::max {*}$lates]
        set shortest [tcl::mathfunc::min {*}$earlies]
        set skew [expr {$longest - $shortest}]
        set clocked_skew [expr {[tcl::mathfunc::max {*}$clocked_lates] - [tcl::mathfunc::min {*}$clocked_earlies]}]
        set name [string trimleft [string map {| /} $bus] /]
        puts [format "%-6s %-44s %4d %9s %9s %9s %11s" $corner $name [llength $bits] \
            [format_ps $longest] [format_ps $shortest] [format_ps $skew] [format_ps $clocked_skew]]
        if {[llength $bits] < 2} { lappend failures "$corner $name has [llength $bits] bit" }
        if {[llength [lsort -unique $indices]] != [llength $indices]} { lappend failures "$corner $name reaches more than one synchronizer from a bit" }
        if {$longest >= $delay_limit} { lappend failures "$corner $name delay [format_ps $longest] ps" }
        if {$skew >= $skew_limit} { lappend failures "$corner $name skew [format_ps $skew] ps" }
    }
    dict for {copy seen} $copies {
        dict for {corner found} $seen {
            if {!$found} { lappend failures "$corner: no Gray bus in $copy" }
        }
    }
    puts ""
    puts "Delay is from the launching register's clock pin to the synchronizer's D pin, with the launch"
    puts "clock's latency left out (late at max, early at min). Skew is the latest bit's late delay less"
    puts "the earliest bit's early delay. skew+clk adds each launch register's own clock latency."
    puts "Limits: delay under [format_ps $delay_limit] ps, skew under [format_ps $skew_limit] ps."
    finish $failures
}

# SESSION
if {[catch {source [file join [file dirname [info script]] sta_design.tcl]} message]} { session_fail $message }

# Latest or earliest arrival of the register's active clock edge at its clock pin, in ps.
proc clock_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
    $edges finish
    if {$active eq ""} { session_fail "no clock-to-output arc at [get_full_name $pin]" }
    set found {}
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} { lappend found [[$paths next] arrival] }
    $paths finish
    if {![llength $found]} { session_fail "no clock arrives at [get_full_name $pin]" }
    return [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    return $names
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

# GRAY REGISTERS AND SYNCHRONIZERS
# Clocks at the pins are known once the arrivals are found.
report_worst_slack -max > /dev/null

# Each bus is found from its synchronizers' first stages, named
# g_NAME_pointer_sync[BIT].u_sync/stage1, and each bit's launching register
# from the first stage's fan-in in the other clock domain. Synthesis may keep
# one register for a Gray bit and a binary bit of equal value (the read
# pointer's top bit), so the launching registers are not found by name.
set first_stages {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^(.*?)g_([A-Za-z_]*pointer)_sync\[([0-9]+)\]\.u_sync/stage1} $name -> prefix base bit]} {
        lappend first_stages [list $register $prefix $base $bit]
    }
}
if {![llength $first_stages]} { session_fail "no synchronizer named g_*pointer_sync\[N\].u_sync/stage1" }

# Every lane copy must show its buses.
foreach instance $lane_instances {
    session_row COPY [get_full_name $instance]
}

# DELAYS
# The crossings have a hold false path, so the early delays come from the
# unconstrained search.
foreach entry $first_stages {
    lassign $entry first_stage prefix base bit
    set stage_name [get_full_name $first_stage]
    set copy [string trimright [lindex [split $prefix /] 0] /]
    if {![llength $lane_instances]} { set copy "" }
    set bus "$copy|[string trimleft [string range $prefix [string length $copy] end] /]${base}_gray"
    set capture_clocks [clock_names [dict get $clock_pins $stage_name]]
    if {![llength $capture_clocks]} { session_fail "no clock reaches $stage_name" }

    # Launching registers: registers in the fan-in of the D pin whose clocks
    # differ from the first stage's.
    set launches {}
    foreach pin [get_fanin -to [get_pins $stage_name/D] -flat -startpoints_only] {
        set instance [get_full_name [$pin instance]]
        if {![dict exists $clock_pins $instance]} continue
        set shared 0
        foreach clock [clock_names [dict get $clock_pins $instance]] { if {$clock in $capture_clocks} { set shared 1 } }
        if {!$shared} { lappend launches $instance }
    }
    set launches [lsort -unique $launches]
    if {[llength $launches] != 1} { session_fail "$stage_name has [llength $launches] launching registers in another clock domain, not one" }
    set name [lindex $launches 0]
    set clock_pin [dict get $clock_pins $name]

    set ends {}
    foreach side {max min} {
        set path_ends [find_timing_paths -from [get_cells $name] -to $first_stage -path_delay $side -unconstrained \
            -group_path_count 100 -endpoint_path_count 2 -unique_edges_to_endpoint]
        foreach path_end $path_ends {
            set path [$path_end path]
            set endpoint [get_full_name [$path pin]]
            set delay [expr {[$path arrival] * 1e12}]
            if {![dict exists $ends $endpoint $side]} {
                dict set ends $endpoint $side $delay
            } else {
                dict set ends $endpoint $side [tcl::mathfunc::$side $delay [dict get $ends $endpoint $side]]
            }
        }
    }
    if {![dict size $ends]} { session_fail "$name reaches no synchronizer" }

    # Arrivals exist once the search has run, so the launch latency comes last.
    set late_latency [clock_arrival $clock_pin max]
    set early_latency [clock_arrival $clock_pin min]
    dict for {endpoint arrivals} $ends {
        if {![dict exists $arrivals max] || ![dict exists $arrivals min]} { session_fail "$name to $endpoint lacks an early or a late path" }
        set late [expr {[dict get $arrivals max] - $late_latency}]
        set early [expr {[dict get $arrivals min] - $early_latency}]
        session_row BIT $bus $bit $name $endpoint $late $early $late_latency $early_latency
    }
}
session_done
