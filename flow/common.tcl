source flow/config/design.tcl
set_thread_count $threads
file mkdir $build/reports

proc read_libraries {} {
    define_corners {*}[dict keys $::corners]
    foreach corner [dict keys $::corners] {
        read_liberty -corner $corner [cell_liberty $corner]
        read_liberty -corner $corner [sram_liberty $corner]
    }
}

proc read_stage {odb} {
    if {![file exists $odb]} {
        error "no database $odb"
    }
    read_db $odb
    read_libraries
    read_constraints $::sdc_func
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# A constraint that names nothing only warns in OpenSTA. Read the SDC under a
# redirect and stop on any warning, so that a stale name can't drop a constraint.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "constraints: $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*WARNING STA-\d+.*$} $text]
    if {[llength $warnings]} {
        error "constraints: $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    puts "saved $::build/$name.odb"
}

proc report_area {name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set utilization [expr {($cells + $macros) / $core_area}]
    set line [format "%s: %d cells, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
        $name $count $cells $macros $core_area [expr {100 * $utilization}]]
    puts $line
    return $line
}

# Worst and total negative slack per path group, setup and hold, over the
# corners loaded.
proc report_clock_slack {file} {
    set lines [list [format "%-16s %10s %12s %10s %10s %12s" group setup_wns setup_tns setup_fail hold_wns hold_fail]]
    set endpoints [sta::endpoints]
    foreach group [lsort [sta::path_group_names]] {
        set row [list $group]
        foreach side {max min} {
            set worst 1e30
            set total 0.0
            set failing 0
            foreach pin $endpoints {
                set slack [sta::endpoint_slack $pin $group $side]
                if {$slack > 1e29} {
                    continue
                }
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            set worst [expr {$worst > 1e29 ? "none" : [format %.3f $worst]}]
            if {$side eq "max"} {
                lappend row $worst [format %.3f $total] $failing
            } else {
                lappend row $worst $failing
            }
        }
        lappend lines [format "%-16s %10s %12s %10s %10s %12s" {*}$row]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Worst and total slack at each corner, setup and hold, in ns.
proc report_corner_slack {label mode} {
    set lines {}
    foreach corner [dict keys $::corners] {
        set scene [sta::find_scene $corner]
        set row {}
        foreach side {max min} {
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            lappend row [expr {$worst > 1e29 ? "none" : [format %.3f [expr {$worst * 1e9}]]}] [format %.3f [expr {$total * 1e9}]]
        }
        lappend lines [format "%s: %-5s %-5s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s" $label $mode $corner {*}$row]
    }
    puts [join $lines \n]
    return $lines
}
