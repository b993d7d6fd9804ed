source flow/common.tcl
source flow/config/route.tcl
source flow/config/cts.tcl
source flow/config/repair.tcl

read_db $build/08_detail_route.odb
read_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
read_spef $build/08_detail_route.spef
set clock_tree_built 1
read_constraints $sdc_func
report_corner_slack "eco: before" func
set block [ord::get_db_block]

# Each net's pins with their cells' masters and places, to find the nets
# whose wiring the repairs below make stale.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repairs on the extracted wires
# Nets that a repair changes are estimated from their global routes.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent \
    -max_passes $eco_setup_passes -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Only new and resized cells are legalized. Every other cell is locked, so
# that its wiring stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# stale wiring
set after [net_pins]
set stale 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr stale
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $stale nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/08_eco_congestion.rpt

# routing
set reports $build/reports
set route_options [list -droute_end_iter $route_iterations -output_drc $reports/08_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

set round 0
while {[set violations [check_antennas]] > 0 && $round < $antenna_rounds} {
    incr round
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/08_eco_antennas.rpt
puts "eco: $violations nets over the antenna ratio after $round repair rounds"

set markers 0
if {[file exists $reports/08_eco_drc.rpt]} {
    set channel [open $reports/08_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers DRC markers"

report_area eco
save_stage 08_eco
