# LAYERS
# Signals stay on Metal2 to Metal5; Metal1 carries only the rails and cell
# pins, TopMetal1 the supply straps, and TopMetal2 belongs to the chip.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# GLOBAL ROUTING
# Capacity held back on each layer: Metal2 is crowded by pin access and
# slows detailed routing most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# REPAIR
# Routes that leave a pair's channel by its mouth run longer than global
# routing foresees, so slew and load keep a fifth of their limits in hand.
set slew_margin 20
set cap_margin 20

# Clock nets are left alone by the repairs above, so their drivers are sized
# on the routes' slew apart: up to the aim, which keeps a guard of 0.03 ns
# under the clock limit of 0.23 ns at the slow corner.
set clock_slew_aim 0.20
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock nets are routed first and bound in length (bind_clock_routes): twice
# the half perimeter of their pins, and at least that plus this reach in um,
# which leaves room for a way round a macro to a channel's mouth.
set clock_route_reach 400

# Each margin is the most by which the stage's reading was seen above
# sign-off's routed slack on layout runs 8 to 10, and a guard of 0.1 ns for
# setup and 0.02 ns for hold. Global routes read setup up to 0.127 ns and
# hold up to 0.026 ns above it, the router's own extraction setup up to
# 0.116 ns.
set groute_setup_margin 0.23
set groute_hold_margin 0.05
set routed_setup_margin 0.22
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# FILL
# Decap cells break rule M1.b, so the rows take fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
