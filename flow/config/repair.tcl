# setup
set setup_margin 0.05
set repair_tns_percent 100

# hold
# The margin covers the step from placement estimates to extracted wires.
set hold_margin 0.03
set hold_buffer_percent 10

# electrical
set slew_margin 10
set cap_margin 10
