# SESSIONS
# A check runs one sta session for each corner and mode, each in a process of
# its own, because a session holds the libraries of one corner only. Every
# session prints its results as ROW lines and ends with SESSION DONE, so a crash,
# a time-out or an error leaves its session without results and fails the check.
proc session_fail {message} {
    puts "SESSION ERROR: $message"
    exit 1
}

proc session_row {args} {
    puts "ROW [join $args \t]"
}

proc session_done {} {
    puts "SESSION DONE"
    exit 0
}

# Runs the calling script under sta for each {corner mode} pair and returns a
# dict from the pair to its rows. A session without its closing line fails.
proc run_sessions {script sessions} {
    set log_dir $::env(LOG_DIR)
    file mkdir $log_dir
    set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
    set limit [expr {[info exists ::env(SESSION_TIMEOUT)] ? $::env(SESSION_TIMEOUT) : 3600}]
    set results {}
    foreach session $sessions {
        lassign $session corner mode
        set log $log_dir/[file rootname [file tail $script]]_${mode}_$corner.log
        set ::env(CORNER) $corner
        set ::env(MODE) $mode
        set started [clock seconds]
        set status [catch {exec timeout $limit sta -no_init -exit -threads $threads $script >& $log} message]
        set seconds [expr {[clock seconds] - $started}]
        set file [open $log]
        set lines [split [read $file] \n]
        close $file
        set rows {}
        set done 0
        set reason ""
        foreach line $lines {
            if {[string match "ROW *" $line]} { lappend rows [split [string range $line 4 end] \t] }
            if {$line eq "SESSION DONE"} { set done 1 }
            if {[string match "SESSION ERROR: *" $line]} { set reason [string range $line 15 end] }
            if {$reason eq "" && [string match "Error*" $line]} { set reason $line }
        }
        if {$reason eq "" && !$done} {
            set reason [expr {$status ? "session ended abnormally ($message)" : "session ended without results"}]
        }
        if {$reason ne ""} { finish [list "$mode $corner: $reason, see $log"] }
        puts "session $mode $corner: [llength $rows] rows in $seconds s ($log)"
        dict set results $session $rows
    }
    return $results
}

proc finish {failures} {
    if {[llength $failures]} {
        puts "FAIL $::check_name: [join $failures {; }]"
        exit 1
    }
    puts "PASS $::check_name"
    exit 0
}

proc format_ps {value} {
    return [format %.1f $value]
}
