# GLOBAL ROUTE
# Metal2 and Metal3 give up more of their tracks to pin access and the rails.
export LAYER_ADJUST_METAL2 = 0.3
export LAYER_ADJUST_METAL3 = 0.3
export LAYER_ADJUST_UPPER = 0.1

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ANTENNAS
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10

# DETAILED ROUTE
export ROUTE_ITERATIONS = 64

# ECO ON THE ROUTED DATABASE
# The flow times shift mode with ideal clocks after the tree, where sign-off found hold misses of up
# to 0.018 ns on scan paths (run signoff 1), so the ECO repairs hold to a wider margin than the tree.
export ECO_ROUNDS = 2
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.25
