source flow/common.tcl

# One corner a session. With several loaded, a timing model takes clock-to-
# output from the slow corner at the fast one too and hides hold at the SoC.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corners [dict create $corner [dict get {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    typ {cells typ_1p20V_25C sram typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
} $corner]]
set views $build/views
file mkdir $views

read_db $build/final.odb
read_libraries
if {$corner eq "typ"} {
    read_spef $build/final.spef
} else {
    read_spef $build/final_$corner.spef
}
set clock_tree_built 1
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

# constraints as read at sign-off
# The port budgets name the register nearest the mean clock arrival. That
# choice changes with the corner and with any driver or derate, so the SDC is
# written from a session of its own at the slow corner, where setup is signed
# off in both modes.
if {[info exists ::env(VIEW_SDC)]} {
    read_constraints $sdc
    report_corner_slack views $mode
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts "views: wrote $views/${design}_$mode.sdc"
    exit
}

# The SoC drives every pin with its own cells and applies its own derates, so
# the model must start at the pins without either. OpenSTA can't remove a
# driving cell once it is set, so the SDC's drivers and derates are dropped
# while it is read.
rename set_driving_cell sdc_set_driving_cell
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
read_constraints $sdc
rename set_driving_cell ""
rename set_timing_derate ""
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_timing_derate set_timing_derate

# timing model
set model $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model

# supply pins and footprint
# write_timing_model lists VDD and VSS as signal inputs and gives the summed
# cell area. Both are rewritten as in the kit's SRAM models, so that the SoC
# reads supply pins and the die area.
set channel [open $model]
set text [read $channel]
close $channel
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set edits [list \
    [regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] \
    [regsub {(nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text] \
    [regsub {pin\("VDD"\) \{[^\}]*\}} $text "pg_pin (VDD) {\n      pg_type : primary_power;\n      voltage_name : VDD;\n    }" text] \
    [regsub {pin\("VSS"\) \{[^\}]*\}} $text "pg_pin (VSS) {\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    }" text] \
    [regsub {area : [0-9.]+ *\n} $text [format "area : %.3f;\n" [expr {double([$die dx]) * [$die dy] / $units / $units}]] text]]
if {0 in $edits} {
    error "views: $model is not laid out as expected, edits $edits"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $model"

# abstract
# write_abstract_lef gives the TopMetal1 stripes as VDD and VSS pins and
# obstructs every layer that the block uses. TopMetal2 belongs to the SoC, so
# the abstract must show nothing there.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set channel [open $views/$design.lef]
    set abstract [read $channel]
    close $channel

    foreach net {VDD VSS} {
        set stripes 0
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr stripes
                }
            }
        }
        if {![regexp "\n  PIN $net\n(.*)\n  END $net\n" $abstract -> pin]
                || [lsort -unique [regexp -all -inline {LAYER \S+} $pin]] ne "{LAYER TopMetal1}"
                || [regexp -all {\n +RECT } $pin] != $stripes} {
            error "views: $net in the abstract is not the $stripes TopMetal1 stripes of the grid"
        }
    }

    set layers [regexp -all -inline {LAYER \S+} [lindex [regexp -inline {\n  OBS\n(.*)\n  END\n} $abstract] 1]]
    if {$layers ne {{LAYER Metal1} {LAYER Metal2} {LAYER Metal3} {LAYER Metal4} {LAYER Metal5} {LAYER TopMetal1}}} {
        error "views: the abstract obstructs $layers, not Metal1 to TopMetal1"
    }
    if {[string first "LAYER TopMetal2" $abstract] >= 0} {
        error "views: the abstract has shapes on TopMetal2"
    }
    puts "views: wrote $views/$design.lef"
}
