source flow/common.tcl
source flow/config/place.tcl
source flow/config/repair.tcl
source flow/config/cts.tcl
source flow/extraction.tcl

# One mode a session, because the port budgets of both modes can't be loaded
# together. Functional mode runs first and shift mode repairs on its result.
set mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
lassign [dict get {func {05_cts 06_repair_func} shift {06_repair_func 06_repair}} $mode] source target
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

# Parasitics come before the constraints, so that the port budgets count from
# the register nearest the real mean arrival.
read_db $build/$source.odb
read_libraries
set_estimate_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement
set clock_tree_built 1
read_constraints $sdc
report_corner_slack "repair: before" $mode

# Port buffers stay, since every switching port needs one.
if {$mode eq "func"} {
    # scan_en and test_mode are constant in both modes, so repair_design would
    # leave their nets, one of them with every scan flop, unbuffered. The case
    # is lifted while the design is repaired.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
        -max_passes $setup_passes -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
set area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        incr count
    }
}
puts [format "repair: %s: %d hold buffers, %.0f um2" $mode $count $area]
report_corner_slack repair $mode

set reports $build/reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/06_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/06_${mode}_hold.rpt
report_clock_slack $reports/06_${mode}_summary.rpt

report_area repair
save_stage $target
