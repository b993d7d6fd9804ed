source flow/common.tcl
source flow/extraction.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures 0
proc fail {message} {
    incr ::failures
    puts "check_skew: FAIL $message"
}

if {![file exists $database]} {
    fail "no database $database"
    exit 1
}
read_db $database
read_libraries
set block [ord::get_db_block]

# constraints
# Derates are taken off, so that latency and skew are those of the tree as
# built. OCV is sign-off's part.
set clock_tree_built 1
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
read_constraints $sdc
unset_timing_derate

# parasitics
# A routed database is extracted as in the flow's final stage and a placed one
# is estimated. extract_parasitics leaves the timer unannotated until its SPEF is
# read back.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    file mkdir build/checks
    extract_corners build/checks/check_skew_$mode
    read_corner_spefs build/checks/check_skew_$mode
} else {
    estimate_parasitics -placement
}

# With both corners loaded, OpenSTA gives a pin's arrival for one corner only
# through report_arrival, so its lines are read back.
proc rise_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split [string trim $text] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge early late]} {
            fail "unparsed arrival at [get_full_name $pin]: $line"
            exit 1
        }
        if {$name eq $clock && $edge eq "^" && [string is double -strict $late]} {
            return $late
        }
    }
    fail "no rising $clock arrival at [get_full_name $pin] ($corner)"
    exit 1
}

# skew at the registers of each clock
# Under 300 ps every register lies within 300 ps of its clock's mean arrival,
# which sign-off asks of the registers on port paths, wherever they are placed.
# In shift mode the limit spans both trees, because clk_scan times every path
# between them. The SRAM clock pins are clocked early on purpose and are left out.
set limit 0.300
set expected [dict get {func {clk_core clk_pix} shift {clk_scan}} $mode]
foreach name $expected {
    if {[get_clocks -quiet $name] eq ""} {
        fail "$sdc defines no clock $name"
    }
}
puts [format "check_skew: %-5s %-9s %-6s %9s %9s %9s %9s %9s" mode clock corner registers min mean max skew]
set sram_lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        if {[get_property [sta::Pin_instance $pin] ref_name] eq $sram_master} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        fail "$mode: clock $name reaches no register"
        continue
    }
    foreach corner [dict keys $corners] {
        set latencies {}
        foreach pin $registers {
            lappend latencies [list [rise_arrival $pin $name $corner] [get_full_name $pin]]
        }
        set latencies [lsort -real -index 0 $latencies]
        lassign [lindex $latencies 0] low earliest
        lassign [lindex $latencies end] high latest
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
        set skew [expr {$high - $low}]
        set row [format "%-5s %-9s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $mode $name $corner [llength $registers] $low $mean $high $skew]
        if {$skew > $limit} {
            fail [format "%s, over the %.3f ns limit (earliest %s, latest %s)" $row $limit $earliest $latest]
        } else {
            puts "check_skew: $row"
        }
        foreach pin $srams {
            set latency [rise_arrival $pin $name $corner]
            lappend sram_lines [format "%-5s %-9s %-6s %-26s %9.3f %9.3f" $mode $name $corner \
                [get_full_name $pin] $latency [expr {$mean - $latency}]]
        }
    }
}
if {[llength $sram_lines]} {
    puts [format "check_skew: %-5s %-9s %-6s %-26s %9s %9s" mode clock corner "SRAM clock pin" latency ahead]
    foreach line $sram_lines {
        puts "check_skew: $line"
    }
}
puts "check_skew: times in ns, skew limit [format %.3f $limit] ns at the registers, SRAM pins ahead of the register mean"

if {$failures} {
    puts "check_skew: $failures failures in $database ($mode)"
    exit 1
}
puts "check_skew: PASS $database ($mode)"
