# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
export SRAM_CLOCK_ADVANCE = 0.8
# The divider flop's advance is what a shallow trunk realises (0.81 ns at a mean register arrival of
# 1.96 ns in release 1.2). The trim caps it at the port-register limit in shift mode (1.2 ns) less
# 0.15 ns for the routed wires.
export DIVIDER_CLOCK_ADVANCE = 0.8
export DIVIDER_ADVANCE_LIMIT = 1.05

# REPAIR AFTER THE TREE
export SETUP_MARGIN = 0.4
export HOLD_MARGIN = 0.05
