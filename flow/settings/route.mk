# GLOBAL ROUTE
# Metal2 and Metal3 give up more of their tracks to pin access and the rails.
export LAYER_ADJUST_METAL2 = 0.3
export LAYER_ADJUST_METAL3 = 0.3
export LAYER_ADJUST_UPPER = 0.1

# DECOUPLING
# About twice the capacitance that the workload switches in a cycle (79.9 mW at 1.2 V and 120 MHz is
# 0.46 nF). Each cell's capacitance is the kit's typical model at 1.2 V, simulated at 1 MHz.
export DECAP_TARGET = 1000.0
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_SUPPLY = 1.08

# FILL CELLS
# Plain fill after the decap cells. Decap cells placed as fill after routing would break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ANTENNAS
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10

# DETAILED ROUTE
export ROUTE_ITERATIONS = 64

# ECO ON THE ROUTED DATABASE
export ECO_ROUNDS = 2
export ECO_SETUP_MARGIN = 0.45
export ECO_HOLD_MARGIN = 0.05
# A delay cell removed from a path short of setup margin leaves at least this much over the hold margin.
export HOLD_TRIM_GUARD = 0.03
