source flow/common.tcl
source flow/config/route.tcl
source flow/config/cts.tcl
source flow/routing.tcl
source flow/extraction.tcl

read_db $build/07_global_route.odb
read_libraries
set_estimate_rc
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layers
set clock_tree_built 1
read_constraints $sdc_func

route_with_antennas detail_route $build/reports/08_route

report_area detail_route
save_stage 08_detail_route
