# Renames ordinary buffers as hold repair names its own until hold buffers make
# up 9% of the cell area, which the hold-buffer check must reject.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set cells 0.0
set hold 0.0
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend buffers [list $inst $area]
    }
}

set number 900000
foreach entry $buffers {
    if {$hold >= 0.09 * $cells} {
        break
    }
    lassign $entry inst area
    $inst rename hold[incr number]
    set hold [expr {$hold + $area}]
}
if {$hold < 0.09 * $cells} {
    error "too few buffers to rename"
}
file mkdir build/checks
write_db build/checks/bad_hold_buffers.odb
