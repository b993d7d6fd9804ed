source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/03_global_place.odb"}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_flow: FAIL $message"
}

read_db $database
read_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# constraints
# read_constraints stops on a name that matches nothing. The Makefile runs this
# script once for each mode.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
if {[catch {read_constraints $sdc} message]} {
    fail "$mode: $message"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    fail "$mode: check_setup reports:\n$text"
} else {
    puts "check_flow: $mode: every endpoint constrained, no unclocked register, loop or clock conflict"
}

# supplies
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {[incr open] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open > 10} {
    fail "$open supply pins in all are not on their supply"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is placed [$inst getOrient], only R0 and MX keep its pins on a long edge and its supply upright"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            fail "row [$row getName] runs under macro $name"
            break
        }
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros placed, ten expected"
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

if {[llength $failures]} {
    puts "check_flow: [llength $failures] failures in $database ($mode)"
    exit 1
}
puts "check_flow: PASS $database ($mode)"
