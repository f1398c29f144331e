set check_name flat_clocks
source [file join [file dirname [info script]] check_sessions.tcl]

# DRIVER
# Insertion and skew limits in ps, by clock name.
set limits {core_clk {595 100} rx_clk* {350 80}}

if {[info commands sta::find_timing_paths] eq ""} {
    set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "SS"}]
    set sessions {}
    foreach corner $corners { lappend sessions [list $corner func] }
    set results [run_sessions [info script] $sessions]

    set failures {}
    puts ""
    puts [format "%-6s %-10s %-22s %7s %10s %10s" corner clock sinks count "early ps" "late ps"]
    dict for {session rows} $results {
        set corner [lindex $session 0]
        set checked {}
        foreach row $rows {
            lassign $row kind clock group count early late
            if {$kind eq "GROUP"} {
                puts [format "%-6s %-10s %-22s %7d %10s %10s" $corner $clock $group $count [format_ps $early] [format_ps $late]]
            }
        }
        puts ""
        puts [format "%-6s %-10s %12s %8s %10s %10s %10s %s" corner clock "insertion ps" limit "skew ps" limit "spread ps" "worst pair"]
        foreach row $rows {
            lassign $row kind clock insertion skew spread late_pin early_pin
            if {$kind ne "CLOCK"} continue
            set limit ""
            dict for {pattern values} $limits {
                if {$limit eq "" && [string match $pattern $clock]} { set limit $values; dict set checked $pattern 1 }
            }
            if {$limit eq ""} continue
            lassign $limit insertion_limit skew_limit
            puts [format "%-6s %-10s %12s %8s %10s %10s %10s %s" $corner $clock [format_ps $insertion] $insertion_limit \
                [format_ps $skew] $skew_limit [format_ps $spread] "$late_pin late, $early_pin early"]
            if {$insertion >= $insertion_limit} { lappend failures "$corner $clock insertion [format_ps $insertion] ps" }
            if {$skew >= $skew_limit} { lappend failures "$corner $clock skew [format_ps $skew] ps" }
        }
        foreach pattern [dict keys $limits] {
            if {![dict exists $checked $pattern]} { lappend failures "$corner: no clock $pattern reaches a register" }
        }
        set measured [lmap row $rows { expr {[lindex $row 0] eq "CLOCK" ? [lindex $row 1] : [continue]} }]
        foreach row $rows {
            lassign $row kind clock
            if {$kind ne "DEFINED" || $clock in $measured} continue
            dict for {pattern values} $limits {
                if {[string match $pattern $clock]} { lappend failures "$corner: $clock reaches no register" }
            }
        }
    }
    puts ""
    puts "Latencies are at every register clock pin and macro clock pin, clock gates left out, with the"
    puts "SDC's derates. Skew is the late latency of one sink less the early latency of another, less the"
    puts "common path pessimism up to their last shared pin, taken over the pairs among the latest and"
    puts "earliest sinks. Spread is the latest late latency less the earliest early latency, no credit."
    finish $failures
}

# SESSION
if {[catch {source [file join [file dirname [info script]] sta_design.tcl]} message]} { session_fail $message }
set missing [unannotated_drivers]
if {[llength $missing]} { session_fail "[llength $missing] drivers without parasitics, first [lindex $missing 0]" }

# Sinks taken from each end of the latency range for the pairwise skew
set candidates 40

# The active edge of a register's clock pin, or "" for a clock gate, whose
# output is a clock again, or a pin with no clocked arc.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$edge to_pin]]} { set active ""; break }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# {clock {latency path}} for the latest (max) or earliest (min) clock arrival
# at the vertex. The latency counts from the source edge that the path starts
# with, so a latch opened by the falling edge is not half a period late.
proc clock_paths {vertex edge side} {
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
        if {![dict exists $found $clock] || [tcl::mathfunc::$side $arrival [lindex [dict get $found $clock] 0]] == $arrival} {
            dict set found $clock [list $arrival $path]
        }
    }
    $paths finish
    return $found
}

# Smallest late less early arrival of either edge at a pin, the credit for two
# sinks whose clock paths part after it.
proc credit {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    foreach edge {rise fall} {
        set late [clock_paths $vertex $edge max]
        set early [clock_paths $vertex $edge min]
        if {![dict exists $late $clock] || ![dict exists $early $clock]} continue
        set value [expr {[lindex [dict get $late $clock] 0] - [lindex [dict get $early $clock] 0]}]
        if {$best eq "" || $value < $best} { set best $value }
    }
    return [expr {$best eq "" ? 0.0 : $best}]
}

proc sink_group {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} { return "$lane registers" }
    return "$::design registers"
}

report_worst_slack -max > /dev/null
foreach clock [all_clocks] { session_row DEFINED [get_name $clock] }

# SINKS
# {clock {name {late early edge pin group}}}
set sinks {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    set group [expr {[string match fakeram* [[[$pin instance] cell] name]] ? "SRAM clock pins" : [sink_group $name]}]
    set late [clock_paths $vertex $edge max]
    set early [clock_paths $vertex $edge min]
    dict for {clock entry} $late {
        if {![dict exists $early $clock]} continue
        dict set sinks $clock $name [list [lindex $entry 0] [lindex [dict get $early $clock] 0] $edge $pin $group]
    }
}
if {![dict size $sinks]} { session_fail "no clock reaches a register" }

foreach clock [lsort [dict keys $sinks]] {
    set pins [dict get $sinks $clock]

    # GROUPS
    set groups {}
    dict for {name values} $pins {
        lassign $values late early edge pin group
        if {![dict exists $groups $group]} {
            dict set groups $group [list 1 $early $late]
        } else {
            lassign [dict get $groups $group] count group_early group_late
            dict set groups $group [list [incr count] [expr {min($early, $group_early)}] [expr {max($late, $group_late)}]]
        }
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
        session_row GROUP $clock $group {*}[dict get $groups $group]
    }

    # INSERTION AND SKEW
    set by_late [lsort -real -decreasing -index 1 [lmap {name values} $pins { list $name [lindex $values 0] }]]
    set by_early [lsort -real -index 1 [lmap {name values} $pins { list $name [lindex $values 1] }]]
    set insertion [lindex $by_late 0 1]
    set spread [expr {$insertion - [lindex $by_early 0 1]}]

    # Clock path of each candidate, from the source to the sink
    foreach side {max min} list [list $by_late $by_early] {
        set clock_path($side) {}
        foreach entry [lrange $list 0 [expr {$candidates - 1}]] {
            set name [lindex $entry 0]
            lassign [dict get $pins $name] late early edge pin
            set path [lindex [dict get [clock_paths [lindex [$pin vertices] 0] $edge $side] $clock] 1]
            dict set clock_path($side) $name [lreverse [$path pins]]
        }
    }
    set late_paths $clock_path(max)
    set early_paths $clock_path(min)
    set skew ""
    set credits {}
    dict for {late_name late_path} $late_paths {
        dict for {early_name early_path} $early_paths {
            if {$late_name eq $early_name} continue
            set common ""
            foreach a $late_path b $early_path {
                if {$a ne $b} break
                set common $a
            }
            if {$common eq ""} {
                set value 0.0
            } elseif {[dict exists $credits $common]} {
                set value [dict get $credits $common]
            } else {
                set value [credit $common $clock]
                dict set credits $common $value
            }
            set pair [expr {[lindex [dict get $pins $late_name] 0] - [lindex [dict get $pins $early_name] 1] - $value}]
            if {$skew eq "" || $pair > $skew} { set skew $pair; set worst [list $late_name $early_name] }
        }
    }
    if {$skew eq ""} { set skew 0.0; set worst [list [lindex $by_late 0 0] [lindex $by_late 0 0]] }
    session_row CLOCK $clock $insertion $skew $spread {*}$worst
}
session_done
