read_db build/flow/03_global_place.odb
set block [ord::get_db_block]

# a port that the SDC names
[$block findBTerm det_ready] rename det_ready_spare

# a flop without clock and supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm VDD] disconnect
        break
    }
}

# one macro onto another
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus FIRM

file mkdir build/flow-bad
write_db build/flow-bad/03_flow.odb
