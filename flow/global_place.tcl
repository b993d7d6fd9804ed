source flow/common.tcl
source flow/config/place.tcl
read_stage $build/02_grid.odb

set_routing_layers -signal $routing_layers
global_placement -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl
global_connect

report_area global_place
save_stage 03_global_place
