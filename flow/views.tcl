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
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]
report_corner_slack views $mode

# constraints as resolved on this layout, without the sign-off helpers
if {$corner eq "typ"} {
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts "views: wrote $views/${design}_$mode.sdc"
}
if {$mode ne "func"} {
    exit
}

# timing model
# The model is written without derates and without the driving cell on the
# inputs, which would otherwise be counted into every arc. The SoC applies its
# own.
unset_timing_derate
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# abstract
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
