# outline
# The core holds the macros and the standard cells after layout at the target
# utilization. cell_area_um2 is the layout's cell area without fill, an estimate
# until the first routed pass sets it at RTL freeze: 1.39 mm2 at global
# placement with scan flops at LANES = 6, plus 17.5% for the clock tree and
# repair (15 to 20% on this kit).
set cell_area_um2 1.63e6
set utilization 0.56
set aspect_ratio 1.5
set core_margin 10.0
set macro_halo 40.0
set macro_channel_min 80.0
set narrow_channel 60.0
set queue_channel 120.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_pitch 4.2
