source flow/common.tcl
source flow/config/place.tcl
read_stage $build/03_global_place.odb
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en and test_mode
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# placed timing at the slow corner, before and after setup repair
set reports $build/reports
report_clock_slack $reports/04_timing_summary_unrepaired.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/04_timing_setup_unrepaired.rpt

# Long wires between the tree engine's units are left to gates of the smallest
# drive by synthesis. They are sized and buffered here, with ideal clocks, so
# that the tree is built on a netlist that nearly meets timing.
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -max_passes $place_setup_passes
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/04_timing_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $reports/04_timing_hold.rpt
report_clock_slack $reports/04_timing_summary.rpt

report_area detail_place
save_stage 04_detail_place
