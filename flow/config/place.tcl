# global placement
set place_density 0.62
set routing_layers Metal2-Metal5

# port buffers
set port_buffer sg13g2_buf_4

# setup repair on the placed netlist
set place_setup_margin 0.1
set place_setup_passes 4
