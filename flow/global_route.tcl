source flow/common.tcl
source flow/config/floorplan.tcl
source flow/config/route.tcl
source flow/config/cts.tcl
source flow/config/repair.tcl
source flow/routing.tcl
source flow/extraction.tcl

read_db $build/06_repair.odb
read_libraries
set_estimate_rc
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set block [ord::get_db_block]

# port diodes
# Wires of the SoC reach the port buffers' gates through the block's pins and
# no check here sees them, so each input with a load gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
        continue
    }
    set load [[lindex $loads 0] getInst]
    set diode [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
# and a diode at each macro input and at each gate that a macro drives
macro_diodes global_route
global_connect
detailed_placement
check_placement -verbose
puts "global_route: $diodes port diodes"

# routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/07_congestion.rpt -verbose

# repair on the global routes
# Nets that pass a macro are routed around it, and routed clock wires are faster
# than their estimate, so slew, capacitance and hold are repaired again here.
# The constraints are read only now, because an estimate made before the port
# diodes went in would be stale and stop the repair (EST-0104).
estimate_parasitics -global_routing
set clock_tree_built 1
read_constraints $sdc_func
report_corner_slack "global_route: before repair" func
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
# buffers put in front of macro pins leave them on new nets
macro_diodes global_route
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/07_congestion_hold.rpt

# antennas by the global routes
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose
global_connect
set violations [check_antennas -report_file $reports/07_antennas.rpt]
puts "global_route: $violations nets over the antenna ratio after repair"

# timing on the global routes
estimate_parasitics -global_routing
report_corner_slack global_route func
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/07_timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/07_timing_hold.rpt
report_clock_slack $reports/07_timing_summary.rpt

report_area global_route
save_stage 07_global_route
