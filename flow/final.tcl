source flow/common.tcl
source flow/config/route.tcl
source flow/extraction.tcl

read_db $build/09_fill.odb
read_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/final_pg.v
puts "final: wrote $build/final.odb, final.def, final.v and final_pg.v"

# parasitics
extract_corners $build/final
read_corner_spefs $build/final

# Constraints come after the parasitics, so that the port budgets count from
# the register nearest the extracted mean arrival.
set clock_tree_built 1
read_constraints $sdc_func
report_corner_slack final func

set reports $build/reports
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/10_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/10_final_hold.rpt
report_clock_slack $reports/10_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_electrical.rpt
report_cell_usage -file $reports/10_cell_usage.rpt

report_area final
