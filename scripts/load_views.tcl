set level $::env(LEVEL)
set corner $::env(CORNER)
set views [file normalize $::env(VIEWS)]
set project [file dirname [file dirname [file normalize [info script]]]]
set modes {func shift}
set failures {}

proc fail {message {items {}}} {
    lappend ::failures [list $message $items]
}

proc finish {} {
    set title "load_views $::level $::corner"
    foreach failure $::failures {
        lassign $failure message items
        puts "FAIL $title: $message"
        foreach item $items { puts "    $item" }
    }
    if {[llength $::failures]} { exit 1 }
    puts "PASS $title: $::counts"
    exit 0
}

proc view {name {owner ""}} {
    if {$owner eq ""} { set owner $::level }
    set path $::views/$owner/$name
    if {![file isfile $path] || [file size $path] == 0} { error "missing or empty view $path" }
    return $path
}

# Runs a step with the log copied into a string and returns the tool's warning
# lines. An error ends the test.
proc step {name body} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $body} message]
    set text [utl::teeStringEnd]
    set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text]
    if {$status} {
        fail "$name: $message" $lines
        finish
    }
    return $lines
}

# SDC and SPEF warnings name objects that were not found, so every one fails.
proc no_warnings {name lines} {
    if {[llength $lines]} { fail "$name: [llength $lines] warnings" $lines }
}

if {[catch {

# LIBRARIES
set lef $::env(FLOW_HOME)/platforms/asap7/lef
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lefs [list $lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} { lappend lefs $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
set ::env(MACRO_LIBS) {}
if {$level eq "horcajo_dps"} {
    lappend lefs $lef/fakeram_256x128.lef $lef/fakeram7_64x256.lef [view dps_lane.lef dps_lane]
    set ::env(MACRO_LIBS) [list $nldm/fakeram_256x128.lib $nldm/fakeram7_64x256.lib [view dps_lane_$corner.lib dps_lane]]
}
step lef { foreach file $lefs { read_lef $file } }

# Physical-only cells have no Liberty view, which is checked per master below.
suppress_message ORD 2011
step liberty { source $project/flow/tcl/libs.tcl }

# NETLIST
no_warnings link [step link {
    read_verilog [view $level.v]
    link_design $level
}]
set block [ord::get_db_block]
set instances [$block getInsts]

set masters {}
foreach instance $instances { dict lappend masters [[$instance getMaster] getName] $instance }
set untimed {}
set physical 0
dict for {name users} $masters {
    if {[llength [get_lib_cells -quiet $name]]} continue
    set signal 0
    foreach pin [[[lindex $users 0] getMaster] getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {$signal} {
        lappend untimed "$name ([llength $users] instances)"
    } else {
        incr physical [llength $users]
    }
}
if {[llength $untimed]} { fail "[llength $untimed] masters with signal pins and no Liberty cell" $untimed }

# Clock tree dummy loads (clkloadN) drive nothing by design, so their open
# outputs are counted apart. Any other open signal pin fails.
set open {}
set dummy_outputs 0
foreach instance $instances {
    set name [$instance getName]
    foreach pin [$instance getITerms] {
        set master_pin [$pin getMTerm]
        if {[$pin getNet] ne "NULL" || [$master_pin getSigType] in {POWER GROUND}} continue
        if {[string match clkload* $name] && [$master_pin getIoType] eq "OUTPUT"} {
            incr dummy_outputs
        } else {
            lappend open "$name/[$master_pin getName] ([[$instance getMaster] getName] [string tolower [$master_pin getIoType]])"
        }
    }
}
if {[llength $open]} { fail "[llength $open] instance signal pins unconnected" $open }

# PARASITICS
no_warnings spef [step spef { read_spef [view $level.spef] }]

# A driver without loads has nothing to annotate. Those drivers are listed in
# the log and do not fail.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set loadless {}
set list ""
foreach line [split $report \n] {
    if {[string match "Found * partially unannotated drivers*" $line]} { set list partial; continue }
    if {[string match "Found * unannotated drivers*" $line]} { set list unannotated; continue }
    if {![string match " *" $line] || $list eq ""} continue
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
        set net [[lindex $pin 0] net]
        set loads [expr {$net eq "NULL" || $net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
    } elseif {[llength [get_ports -quiet $driver]]} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $driver]]]
    } else {
        error "unannotated driver $driver not found"
    }
    if {$loads > 0} {
        lappend $list $driver
    } elseif {$list eq "unannotated"} {
        lappend loadless $driver
    }
}
if {[llength $unannotated]} { fail "[llength $unannotated] driven nets without parasitics" $unannotated }
if {[llength $partial]} { fail "[llength $partial] nets with partial parasitics" $partial }
puts "Drivers without loads, not annotated: [llength $loadless]"
foreach driver $loadless {
    if {![string match clkload* $driver]} { puts "  $driver" }
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr routed }
}
set annotated [expr {$routed - [llength $unannotated] - [llength $partial]}]

# CONSTRAINTS
set sdc_lines {}
foreach mode $modes {
    set path [view $level.$mode.sdc]
    no_warnings "$mode sdc" [step "$mode sdc" { read_sdc -mode $mode $path }]
    set file [open $path]
    set commands 0
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} { incr commands }
    }
    close $file
    lappend sdc_lines "$mode $commands"
}

set counts "[llength $instances] cells ($physical physical only, $dummy_outputs open dummy load outputs),\
    [llength [$block getNets]] nets ([llength $loadless] drivers without loads), $annotated of $routed connected nets annotated, SDC lines [join $sdc_lines {, }]"

} message]} {
    fail "error: $message"
}
finish
