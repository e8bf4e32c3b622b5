# DIE AND CORE
# The plan derives the die from the pad ring and from 52% utilization of the core on the placed area.
export DIE_SIZE = 2515
export CORE_UTILIZATION = 52
# A core-limited die holds the placed design within a point of the target, a pad-limited one under it.
export UTILIZATION_BAND = 1
export KEEPOUT_SHARE = 0.2

# PAD RING
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
export IO_WIDTH = 80
export IO_MIN_GAP = 5
export CORE_RING_SPACE = 20

# MACROS
export MACRO_CHANNEL = 40
export MACRO_HALO = 5
export MACRO_WEST_GAP = 10
export MACRO_MIDDLE_GAP = 200
export SOUTH_BAND = 60
export CORRELATOR_BAND = 250
export DEMOD_BAND = 200

# POWER GRID
# The rings stand 5 um apart, because TopMetal2 lines over 5 um wide need 5 um of space beside a
# parallel run over 50 um (TM2.bR). The grid generator cuts a ring that passes within 2 um of the
# keep-out, so the inner ring stays 3 um off the core, and 5 um rings keep the outer one 2.2 um from
# the pads.
export RING_WIDTH = 5.0
export RING_SPACING = 5.0
export RING_OFFSET = 3.0
export STRIPE_WIDTH = 4.0
export STRIPE_PITCH = 60.0
export MACRO_STRIPE_WIDTH = 2.0
export MACRO_STRIPE_PITCH = 10.0
export FEED_WIDTH = 30
