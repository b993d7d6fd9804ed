# layers
# TopMetal1 carries only the supply stripes, and TopMetal2 belongs to the SoC.
set bottom_layer Metal2
set top_layer Metal5

# global route
# Capacity held back on each layer. Metal2 is the pin layer and crowding it
# slows detailed routing most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100

# antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 5

# detailed route
set route_iterations 64

# fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
