set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "SCAN no scan_en net" }

# SWAP
# OpenROAD's scan_replace crashes on ASAP7, so each plain flop is replaced here
# by its scan twin of the same flavour. The first stage of each synchronizer
# stays a plain flop on no chain. The reset synchronizers' flops have an
# asynchronous reset and no twin, so they stay too.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $master -> flavour]} continue
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster ${scan_flop_master}_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "SCAN swapped $swapped flops, kept $kept synchronizer first stages"
