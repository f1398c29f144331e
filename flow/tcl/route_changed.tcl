# The route of an ECO round on the routed top: every net without wires, and
# the nets of the pins listed in a file, after clear_changed_wires
# (eco_place.tcl) and an incremental global route begun ahead of the round's
# changes. Needs keep_out.tcl, trunk_guides.tcl and the top's settings.
#
# clear_pins names a file of pins (INSTANCE/PIN, one a line) whose nets lose
# their wires as well. The router can stop with DRT-1231 on such a pin of a
# net that no repair touched; the stage's driver (route_retry.sh) then adds
# the pin and runs the session again. Reports go to reports/*_TAG*.rpt.
proc route_changed_nets {block label tag clear_pins} {
    set macros [list $::bank_macro $::table_macro]
    set keep_out [keep_out_macro_sides $block $macros M2 0.036]
    puts "$label [clear_wires_at_blockages $block $macros $keep_out M2] nets of the SRAMs' pins lose wires beside their sides"
    set cleared 0
    if {[file exists $clear_pins]} {
        set file [open $clear_pins]
        foreach pin [split [string trim [read $file]] \n] {
            if {$pin eq ""} continue
            set index [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$index - 1}]]]
            if {$inst eq "NULL"} { error "$label no instance for $pin" }
            set iterm [$inst findITerm [string range $pin [expr {$index + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$label no net on $pin" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
        }
        close $file
    }
    puts "$label $cleared nets of pins without access point lose wires"
    global_route -end_incremental -congestion_report_file reports/congestion_$tag.rpt
    pin_trunk_guides 1
    filler_placement $::fill_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc reports/${tag}_drc.rpt -or_seed 1 -verbose 1
    # The blockages served the router alone and are not part of the layout.
    foreach blockage $keep_out { odb::dbObstruction_destroy $blockage }
    check_antennas -report_file reports/${tag}_antennas.rpt
}
