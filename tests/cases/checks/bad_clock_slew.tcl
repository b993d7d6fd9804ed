# Hangs the clock pins of 40 more scan flops on one leaf of the clock tree and
# turns its driver into sg13g2_buf_2, so that their clock slew is far over any
# limit. The flops are renamed bad_slew_N so that the failure can be traced to
# them.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] ne "NULL" && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set driver [driver_of $leaf]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
    }
}
$driver swapMaster [[ord::get_db] findMaster sg13g2_buf_2]

set moved 0
foreach inst $flops {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq $leaf} {
        continue
    }
    $clock disconnect
    $clock connect $leaf
    $inst rename bad_slew_$moved
    if {[incr moved] == 40} {
        break
    }
}

file mkdir build/checks
write_db build/checks/bad_clock_slew.odb
