# Delays the clock of one scan flop by twelve buffers in series, about 1 ns at
# the slow corner, which the skew check must reject. The flop is renamed
# bad_skew_register so that the failure can be traced to it.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_4]

foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] ne "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        break
    }
}
$inst rename bad_skew_register
lassign [$inst getLocation] x y

set net [$clock getNet]
$clock disconnect
for {set stage 0} {$stage < 12} {incr stage} {
    set delay [odb::dbInst_create $block $buffer bad_skew_buffer_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block bad_skew_net_$stage]
    [$delay findITerm X] connect $net
}
$clock connect $net

file mkdir build/checks
write_db build/checks/bad_skew.odb
