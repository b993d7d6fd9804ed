source flow/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set failures 0
proc fail {message} {
    incr ::failures
    puts "check_hold_buffers: FAIL $message"
}

if {![file exists $database]} {
    fail "no database $database"
    exit 1
}
set corners [dict filter $corners key slow]
read_db $database
read_libraries
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# hold buffers
# repair_timing -hold names every buffer it inserts hold<N>. A database without
# any is from before hold repair or from a flow that names them otherwise, and
# either way the figure would mean nothing.
set limit 8.0
set cells 0.0
set hold 0.0
set count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr count
        dict incr masters [$master getName]
    }
}
if {$count == 0} {
    fail "no hold buffer (hold<N>) in $database"
    exit 1
}
set share [expr {100 * $hold / $cells}]
set figure [format "%d hold buffers (%s), %.0f um2 of %.0f um2 cell area, %.2f%%, limit %.0f%%" \
    $count [join [lsort -stride 2 -integer -index 1 -decreasing $masters] " "] $hold $cells $share $limit]
if {$share >= $limit} {
    fail $figure
} else {
    puts "check_hold_buffers: $figure"
}

# constraints
# Derates are taken off, so that the latencies are those of the tree as built.
set clock_tree_built 1
read_constraints $sdc_func
unset_timing_derate

# parasitics
# A routed database is extracted with the platform's rules and a placed one is
# estimated. extract_parasitics leaves the timer unannotated until its SPEF is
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
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    file mkdir build/checks
    write_spef build/checks/check_hold_buffers.spef
    read_spef build/checks/check_hold_buffers.spef
} else {
    estimate_parasitics -placement
}

# rising clk_core arrival, read back from report_arrival
proc rise_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split [string trim $text] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
            fail "unparsed arrival at [get_full_name $pin]: $line"
            exit 1
        }
        if {$clock eq "clk_core" && $edge eq "^"} {
            if {![string is double -strict $late]} {
                break
            }
            return $late
        }
    }
    fail "no rising clk_core arrival at [get_full_name $pin]"
    exit 1
}

# macro clock latency against the registers at its pins
# The SRAM clock pins are clocked ahead of the registers that launch into them
# and capture from them, so that their input hold needs few buffers. The offset
# is reported at the slow corner, where those hold times are longest.
set clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    dict set clock_pins [get_name [sta::Pin_instance $pin]] $pin
}
puts [format "check_hold_buffers: %-22s %9s %9s %9s %9s" macro A_CLK launch capture ahead]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    incr macros
    set name [$inst getName]
    set macro [get_cells $name]
    set clock_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
    if {$clock_pin eq "" || ![dict exists $clock_pins $name]} {
        fail "$name/A_CLK is not clocked by clk_core"
        continue
    }
    set latency [rise_arrival $clock_pin]

    # Paths are read out before any arrival is asked for, because a new report
    # frees the path objects.
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set starts [lmap path [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
        get_name [sta::Pin_instance [get_property $path startpoint]]
    }]
    set ends [lmap path [find_timing_paths -from $macro -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        get_name [sta::Pin_instance [get_property $path endpoint]]
    }]
    set launch {}
    foreach register $starts {
        if {[dict exists $clock_pins $register] && $register ne $name} {
            dict set launch $register [rise_arrival [dict get $clock_pins $register]]
        }
    }
    set capture {}
    foreach register $ends {
        if {[dict exists $clock_pins $register] && $register ne $name} {
            dict set capture $register [rise_arrival [dict get $clock_pins $register]]
        }
    }
    if {![dict size $launch] || ![dict size $capture]} {
        fail "$name has [dict size $launch] launching and [dict size $capture] capturing registers on clk_core"
        continue
    }
    set launch_mean [expr {[tcl::mathop::+ {*}[dict values $launch]] / [dict size $launch]}]
    set capture_mean [expr {[tcl::mathop::+ {*}[dict values $capture]] / [dict size $capture]}]
    set mean [expr {([tcl::mathop::+ {*}[dict values $launch]] + [tcl::mathop::+ {*}[dict values $capture]])
        / ([dict size $launch] + [dict size $capture])}]
    puts [format "check_hold_buffers: %-22s %9.3f %9.3f %9.3f %9.3f" \
        [string map {.u_macro {}} $name] $latency $launch_mean $capture_mean [expr {$mean - $latency}]]
}
if {$macros != 10} {
    fail "$macros macros of $sram_master found, ten expected"
}
puts "check_hold_buffers: latencies in ns at the slow corner, launch and capture are means over the registers at the macro's pins"

if {$failures} {
    puts "check_hold_buffers: $failures failures in $database"
    exit 1
}
puts "check_hold_buffers: PASS $database"
