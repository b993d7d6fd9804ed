# global placement
set place_density 0.62
set routing_layers Metal2-Metal5

# port buffers
set port_buffer sg13g2_buf_4
