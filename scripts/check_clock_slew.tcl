source flow/common.tcl
source flow/extraction.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set failures 0
proc fail {message} {
    incr ::failures
    puts "check_clock_slew: FAIL $message"
}

if {![file exists $database]} {
    fail "no database $database"
    exit 1
}
dict set corners typ {cells typ_1p20V_25C sram typ_1p20V_25C}
read_db $database
read_libraries
set block [ord::get_db_block]

# clock path limits
# set_max_transition is wrapped while the SDC is read, so that each limit on
# clocks is seen with its objects already found. Without -data_path a limit on
# clocks also binds their clock paths.
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
set limit_calls {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    lappend ::limit_calls $args
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set clock_tree_built 1
set status [catch {read_constraints $sdc} message]
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
if {$status} {
    fail $message
    exit 1
}

set limits {}
foreach call $limit_calls {
    set flags {}
    set words {}
    foreach word $call {
        if {$word in {-clock_path -data_path -rise -fall}} {
            lappend flags $word
        } elseif {[string match -* $word]} {
            fail "$sdc: set_max_transition $call: unknown option $word"
            exit 1
        } else {
            lappend words $word
        }
    }
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        fail "$sdc: set_max_transition $call: not a value and one object list"
        exit 1
    }
    lassign $words value objects
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
        continue
    }
    set edges [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : "rise fall"}]
    foreach object $objects {
        if {[catch {sta::object_type $object} type]} {
            fail "$sdc: set_max_transition $call: $object is not an object"
            exit 1
        }
        if {$type ne "Clock"} {
            continue
        }
        foreach edge $edges {
            set key [list [get_name $object] $edge]
            if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
                dict set limits $key $value
            }
        }
    }
}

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
    extract_corners build/checks/check_clock_slew_$mode
    read_corner_spefs build/checks/check_clock_slew_$mode
    read_spef -corner typ build/checks/check_clock_slew_$mode.spef
} else {
    estimate_parasitics -placement
}

# Slew of a pin at one corner, the worse of both edges or of one.
proc slew {pin corner {edges {rise fall}}} {
    set worst 0.0
    foreach vertex [sta::Pin_vertices $pin] {
        foreach edge $edges {
            set value [sta::Vertex_slew_scenes_string $vertex $edge [list [sta::find_scene $corner]] max 0 4]
            if {![string is double -strict $value]} {
                fail "unparsed slew $value at [get_full_name $pin] ($corner)"
                exit 1
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

# Every pin of each clock's tree: ports, buffers, gates, muxes and the clock
# pins at its ends.
proc tree_pins {clock} {
    set pins [get_property $clock sources]
    foreach net [sta::find_clk_nets $clock] {
        set found [get_nets -quiet [$net getName]]
        if {$found eq ""} {
            fail "clock net [$net getName] not found by name"
            exit 1
        }
        lappend pins {*}[get_pins -of_objects $found]
    }
    return $pins
}

if {[dict size $limits]} {
    # every pin of the tree, every corner, against the SDC's limit
    puts [format "check_clock_slew: %-5s %-9s %-6s %-4s %7s %9s %9s %6s" mode clock corner edge pins worst limit over]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [tree_pins $clock]
        foreach corner [dict keys $corners] {
            foreach edge {rise fall} {
                if {![dict exists $limits [list $name $edge]]} {
                    continue
                }
                set limit [dict get $limits [list $name $edge]]
                set worst 0.0
                set over {}
                foreach pin $pins {
                    set value [slew $pin $corner $edge]
                    set worst [expr {max($worst, $value)}]
                    if {$value > $limit} {
                        lappend over [list $value [get_full_name $pin]]
                    }
                }
                set row [format "%-5s %-9s %-6s %-4s %7d %9.3f %9.3f %6d" $mode $name $corner $edge \
                    [llength $pins] $worst $limit [llength $over]]
                if {[llength $over]} {
                    fail $row
                    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
                        puts [format "check_clock_slew:   %.3f ns at %s" {*}$entry]
                    }
                } else {
                    puts "check_clock_slew: $row"
                }
            }
        }
    }
} else {
    # Sign-off holds clock pins to 150 ps at the typical corner. That bar is
    # kept here as well, for the tree's end pins only.
    set limit 0.150
    puts "check_clock_slew: $sdc sets no slew limit on clock paths, clock pins are held to [format %.3f $limit] ns at the typical corner"
    puts [format "check_clock_slew: %-5s %-9s %-6s %7s %9s %9s %6s" mode clock corner pins worst limit over]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $name -clock_pins]
        if {![llength $pins]} {
            fail "$mode: clock $name reaches no register"
            continue
        }
        set worst 0.0
        set over {}
        foreach pin $pins {
            set value [slew $pin typ]
            set worst [expr {max($worst, $value)}]
            if {$value > $limit} {
                lappend over [list $value [get_full_name $pin]]
            }
        }
        set row [format "%-5s %-9s %-6s %7d %9.3f %9.3f %6d" $mode $name typ [llength $pins] $worst $limit [llength $over]]
        if {[llength $over]} {
            fail $row
            foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
                puts [format "check_clock_slew:   %.3f ns at %s" {*}$entry]
            }
        } else {
            puts "check_clock_slew: $row"
        }
    }
}

if {$failures} {
    puts "check_clock_slew: $failures failures in $database ($mode)"
    exit 1
}
puts "check_clock_slew: PASS $database ($mode)"
