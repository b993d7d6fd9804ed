read_db build/flow/03_global_place.odb
set block [ord::get_db_block]

# a bank turned R180
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *bank_ram1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

# a pixel pin on the east edge
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
place_pin -pin_name pix_valid -layer Metal3 -pin_size {0.3 0.3} \
    -location [list [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units / 2}]]

# a scan chain cut
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        break
    }
}

file mkdir build/flow-bad
write_db build/flow-bad/03_global_place.odb
