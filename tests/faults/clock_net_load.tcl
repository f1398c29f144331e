# Adds a large capacitance to the first clock net of a SPEF that matches a pattern, so that the flat clock check must fail.
lassign $argv source target pattern added
set input [open $source]
set output [open $target w]
set state outside
set net ""
while {[gets $input line] >= 0} {
    if {$state eq "outside" && [regexp {^\*D_NET (\S+) (\S+)} $line -> name total] && [string match $pattern $name]} {
        set net $name
        set line "*D_NET $name [expr {$total + $added}]"
        set state net
    } elseif {$state eq "net" && $line eq "*CAP"} {
        set state cap
    } elseif {$state eq "cap" && [llength $line] == 3} {
        lassign $line index node value
        set line "$index $node [expr {$value + $added}]"
        set state done
    }
    puts $output $line
}
close $input
close $output
if {$state ne "done"} { error "no net matching $pattern with a node capacitance in $source" }
puts "added $added fF to $net"
