source /opt/signoff/sdc.tcl

# core clock, 115 MHz
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# pixel clock, 74.25 MHz
create_clock -name clk_pix -period 13.468 [get_ports clk_pix]
set_clock_uncertainty -setup 0.40 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# pixel FIFO crossing
# The Gray pointers pass through four-stage synchronizers and the flop storage
# is read only after the synchronized pointer shows it written. Each path is
# held to one core period, the shorter clock, so that pointer bits and data land
# within a cycle of each other.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
# The clocks are unrelated, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
# Read pointer and the core's reset request toward the pixel side, bounded as above.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
# The clocks are unrelated, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# scan held off
# Functional mode runs with scan shift and the reset bypass disabled.
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the raw resets in place of the synchronized ones.
set_case_analysis 0 [get_ports test_mode]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# pixel stream, from the scaler beside the west edge
set pixel_clock [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_clock -max 6.1 [get_ports {pix_data[*] pix_valid}]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports {pix_data[*] pix_valid}]
set_output_delay {*}$pixel_clock -max 6.1 [get_ports pix_ready]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports pix_ready]

# detection stream, to the fabric bridge across the die
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 4.8 [get_ports det_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports det_ready]
set_output_delay {*}$core_clock -max 4.8 [get_ports {det_data[*] det_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {det_data[*] det_valid}]

# resets
# rst_core_n and rst_pix_n assert asynchronously and are released through a
# reset synchronizer in each domain. The path from the pin to every first stage
# is bounded to one core period so that both domains see an assertion within a
# cycle.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n}]

# scan ports
# With scan_en low they carry no data, but every endpoint stays timed, so they
# get a nominal budget on the core clock. Shift mode times them properly.
set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
