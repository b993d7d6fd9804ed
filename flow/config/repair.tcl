# setup
# Each pass visits every failing endpoint once. Two passes took five minutes
# while the RTL missed by 6 ns, and SETUP_PASSES can raise the count.
set setup_margin 0.05
set repair_tns_percent 100
set setup_passes [expr {[info exists ::env(SETUP_PASSES)] ? $::env(SETUP_PASSES) : 2}]

# hold
# The margin covers the step from placement estimates to extracted wires.
set hold_margin 0.03
set hold_buffer_percent 10

# electrical
set slew_margin 10
set cap_margin 10

# ECO on the routed database
# The margin covers what rerouting the repaired nets takes back. Two functional
# rounds once ended 0.048 and 0.038 ns clear on their estimates and 0.080 and
# 0.057 ns short once routed.
set eco_setup_margin 0.15
set eco_setup_passes 4
set eco_hold_buffer sg13g2_buf_2
