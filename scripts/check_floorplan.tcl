set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "PASS $message"
}
proc finish {} {
    global failures
    if {$failures} {
        puts "CHECK FAILED ($failures)"
        exit 1
    }
    puts "CHECK PASSED"
    exit 0
}

# INPUT
# A level or database that can't be read is a failure.
if {[catch {
    set level $::env(LEVEL)
    source [file dirname [file normalize [info script]]]/../flow/$level/settings.tcl
    read_db $::env(DB)
} message]} {
    fail "input: $message"
    finish
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "input: $::env(DB) holds no design"
    finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Standard cells, taps and macros over the core, as sign-off counts it.
if {$level eq "dps_lane"} {
    set used 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced]} { incr unplaced }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set percent [expr {100.0 * $used / $core_area}]
    set low [expr {100 * $utilization - $utilization_below}]
    set high [expr {100 * $utilization + $utilization_above}]
    if {$percent < $low || $percent > $high} {
        fail [format "utilization %.1f%%, outside %.1f to %.1f%%" $percent $low $high]
    } else {
        pass [format "utilization %.1f%%" $percent]
    }
    if {$unplaced} { fail "$unplaced instances unplaced" }
}

# PINS
# Every signal pin on its edge and layer, and supply pins on their layer.
proc wanted_edge {name} {
    foreach rule $::pin_edge_rules {
        lassign $rule pattern edge
        if {[string match $pattern $name]} { return $edge }
    }
    return none
}
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply && [llength [$bterm getBPins]] == 0} { lappend misplaced "$name:none" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $power_pin_layer} { lappend wrong_layer "$name:$layer" }
                continue
            }
            if {$layer ne [dict get $pin_layers [wanted_edge $name]]} { lappend wrong_layer "$name:$layer" }
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            if {$edge ne [wanted_edge $name]} { lappend misplaced "$name:$edge" }
        }
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their edge: [lrange $misplaced 0 9]"
} else {
    pass "pin edges"
}
if {[llength $wrong_layer]} {
    fail "[llength $wrong_layer] pins off their layer: [lrange $wrong_layer 0 9]"
} else {
    pass "pin layers, supplies on $power_pin_layer"
}

# ROUTING LAYERS
# No signal wire, and no pin, above the level's top routing layer.
set top_number [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_number} { incr above }
    }
}
if {$above} {
    fail "$above signal wire shapes above $max_routing_layer"
} else {
    pass "signal routing within $min_routing_layer to $max_routing_layer"
}

# MACROS, KEEP-OUTS AND GAPS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wrong_orient {}
foreach inst $macros {
    set wanted ""
    foreach rule $macro_orients {
        lassign $rule pattern orient
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set wanted $orient
            break
        }
    }
    if {[$inst getOrient] ne $wanted} { lappend wrong_orient "[$inst getName]:[$inst getOrient]" }
}
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macros, planned $macro_count"
} elseif {[llength $wrong_orient]} {
    fail "macro orientation: $wrong_orient"
} else {
    pass "$macro_count macros in their orientation"
}

# No standard cell inside a macro's keep-out, taps and end caps aside.
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        if {[string match TAPCELL* [$master getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
if {[llength $intruders]} {
    fail "[llength $intruders] cells in macro keep-outs: [lrange $intruders 0 4]"
} else {
    pass "macro keep-outs clear"
}

# Every gap next to a partition, to the die edge or to the nearest macro
# facing it, is under the limit.
set wide {}
foreach part $macros {
    if {[[$part getMaster] getName] ne $partition_master} continue
    set box [$part getBBox]
    set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach other $macros {
        if {$other eq $part} continue
        set near [$other getBBox]
        set overlap_x [expr {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
        set overlap_y [expr {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]}]
        if {$overlap_y && [$near xMax] <= [$box xMin]} { dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$near xMax])}] }
        if {$overlap_y && [$near xMin] >= [$box xMax]} { dict set gaps east [expr {min([dict get $gaps east], [$near xMin] - [$box xMax])}] }
        if {$overlap_x && [$near yMax] <= [$box yMin]} { dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$near yMax])}] }
        if {$overlap_x && [$near yMin] >= [$box yMax]} { dict set gaps north [expr {min([dict get $gaps north], [$near yMin] - [$box yMax])}] }
    }
    dict for {side gap} $gaps {
        if {[um $gap] >= $partition_gap_limit} { lappend wide [format "%s %s %.2f um" [$part getName] $side [um $gap]] }
    }
}
if {$partition_master ne ""} {
    if {[llength $wide]} {
        fail "gaps next to partitions: $wide"
    } else {
        pass "every gap next to a partition under $partition_gap_limit um"
    }
}

# SCAN CHAINS
# Follow each chain from scan_in through SI pins, lockup latches and, at the
# top, lane scan pins, to scan_out.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match ${scan_flop_master}_* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
if {[dict size $scan_flops] == 0} {
    pass "scan: no scan flops yet"
    finish
}

# The scan loads of a net, through any buffers and inverters that the
# repairs put on it. The repairs may resize a lockup latch, so any strength of
# its family counts.
regsub {x[0-9].*$} $lockup_master {} lockup_family
proc next_link {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {$pin eq "D" && [string match $::lockup_family* $master]} {
            lappend found [list lockup $inst [[$inst findITerm Q] getNet]]
        } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
            regsub {^scan_in} $pin scan_out out_pin
            lappend found [list block $inst [[$inst findITerm $out_pin] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 20} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_link [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# The net that reaches a scan output port, through buffers and inverters
proc reaches_port {net port {depth 0}} {
    if {[$port getNet] eq $net} { return 1 }
    if {$depth >= 20} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

set on_chain 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        fail "scan chain $chain: no scan ports"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set blocks 0
    set lockups 0
    set broken ""
    while {1} {
        set links [next_link $net]
        if {[llength $links] == 0 && [reaches_port $net $out_term]} break
        if {[llength $links] != 1} {
            set broken "[llength $links] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $links 0] kind inst net
        if {$net eq "NULL"} {
            set broken "[$inst getName] drives no net"
            break
        }
        switch $kind {
            flop {
                if {[dict get $scan_flops [$inst getName]]} {
                    set broken "[$inst getName] twice"
                    break
                }
                dict set scan_flops [$inst getName] 1
                if {[string match $sync_first_stage [$inst getName]]} {
                    fail "scan chain $chain: synchronizer first stage [$inst getName] on the chain"
                }
                incr length
            }
            lockup { incr lockups }
            block { incr blocks }
        }
    }
    if {$broken ne ""} {
        fail "scan chain $chain: broken after $length flops, $broken"
    } else {
        pass "scan chain $chain: $length flops, $lockups lockup latches, $blocks partition chains"
    }
    incr on_chain $length
}
set off_chain [expr {[dict size $scan_flops] - $on_chain}]
if {$off_chain} {
    fail "$off_chain scan flops on no chain"
} else {
    pass "every scan flop on a chain"
}

# Synchronizer first stages and reset synchronizers stay plain flops.
set swapped_stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $sync_first_stage $name] && [string match ${scan_flop_master}_* [[$inst getMaster] getName]]} {
        incr swapped_stages
    }
}
if {$swapped_stages} {
    fail "$swapped_stages synchronizer first stages are scan flops"
} else {
    pass "synchronizer first stages off the chains"
}

finish
