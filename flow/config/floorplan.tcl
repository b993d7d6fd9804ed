# outline
# The core holds the macros and the standard cells after layout at the target
# utilization. cell_area_um2 is the routed cell area without fill of the second
# full pass at RTL freeze (1,979,534 um2), rounded up.
set cell_area_um2 1.98e6
set utilization 0.56
set aspect_ratio 1.5
set core_margin 10.0
set macro_halo 40.0
set macro_channel_min 80.0
set narrow_channel 60.0
set queue_channel 120.0
# Back-to-back macro pairs stand apart by macro_pair_gap. At their shared edge
# each macro's NWell reaches its boundary and its Metal2 comes within 0.025 um
# of it, so the gap is NW.b1's 1.8 um between NWell regions of different nets,
# rounded up to four 0.48 um track pitches.
set macro_pair_gap 1.92

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch 4.2
