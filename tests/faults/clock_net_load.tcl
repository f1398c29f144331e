# Adds a large capacitance to the first clock net of a SPEF that matches a pattern, so that the flat clock check must fail.
lassign $argv source target pattern added
set input [open $source]
set output [open $target w]
set state outside
set net ""
set names {}
set scale 1.0
while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (PF|FF)} $line -> size unit]} {
        set scale [expr {$unit eq "PF" ? 1e-3 / $size : 1.0 / $size}]
    }
    # Sign-off's SPEF names its nets through the name map.
    if {$state eq "outside" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index mapped]} {
        dict set names $index $mapped
    }
    if {$state eq "outside" && [regexp {^\*D_NET (\S+) (\S+)} $line -> name total]
        && [string match $pattern [expr {[dict exists $names $name] ? [dict get $names $name] : $name}]]} {
        set net $name
        set line "*D_NET $name [expr {$total + $added * $scale}]"
        set state net
    } elseif {$state eq "net" && $line eq "*CAP"} {
        set state cap
    } elseif {$state eq "cap" && [llength $line] == 3} {
        lassign $line index node value
        set line "$index $node [expr {$value + $added * $scale}]"
        set state done
    }
    puts $output $line
}
close $input
close $output
if {$state ne "done"} { error "no net matching $pattern with a node capacitance in $source" }
puts "added $added fF to $net"
