source /opt/signoff/sdc.tcl

# tester clock, 25 MHz on both clock pins
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_pix}]
set_clock_uncertainty -setup 0.40 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift
# Every scan flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# test_mode routes the raw resets past the synchronizers to every flop.
set_case_analysis 1 [get_ports test_mode]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan ports
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 12.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_clock -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# functional ports and resets
# The tester drives and strobes them on its own clock, with the scan ports' budget.
set_input_delay {*}$scan_clock -max 12.0 [get_ports {pix_data[*] pix_valid det_ready rst_core_n rst_pix_n}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {pix_data[*] pix_valid det_ready rst_core_n rst_pix_n}]
set_output_delay {*}$scan_clock -max 12.0 [get_ports {pix_ready det_data[*] det_valid}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {pix_ready det_data[*] det_valid}]
