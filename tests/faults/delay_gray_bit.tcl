# Puts a chain of buffers in front of one Gray write pointer bit's first synchronizer stage, so that the Gray bus report must fail.
read_db $::env(INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} { error "no BUFx2_ASAP7_75t_R master" }

set target ""
foreach inst [$block getInsts] {
    if {[regexp {g_write_pointer_sync\\?\[0\\?\]\.u_sync/stage1} [$inst getName]]} { set target $inst }
}
if {$target eq ""} { error "no first stage of write pointer bit 0" }

set data [$target findITerm D]
set net [$data getNet]
$data disconnect
lassign [$target getLocation] x y
for {set index 0} {$index < $::env(BUFFERS)} {incr index} {
    set buffer [odb::dbInst_create $block $master gray_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block gray_delay_net_$index]
    [$buffer findITerm Y] connect $net
}
$data connect $net
puts "$::env(BUFFERS) buffers before [$target getName]/D"
write_db $::env(OUTPUT)
