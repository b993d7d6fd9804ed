source flow/common.tcl
source flow/config/route.tcl
source flow/config/cts.tcl

read_db $build/07_global_route.odb
read_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set clock_tree_built 1
read_constraints $sdc_func

set reports $build/reports
set route_options [list -droute_end_iter $route_iterations -output_drc $reports/08_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# antennas
# Each round places diodes on the nets still over the ratio and routes again.
set round 0
while {[set violations [check_antennas]] > 0 && $round < $antenna_rounds} {
    incr round
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/08_antennas.rpt
puts "detail_route: $violations nets over the antenna ratio after $round repair rounds"

# router's markers
set markers 0
if {[file exists $reports/08_route_drc.rpt]} {
    set channel [open $reports/08_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "detail_route: $markers DRC markers"

report_area detail_route
save_stage 08_detail_route
