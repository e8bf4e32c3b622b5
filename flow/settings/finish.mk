# SEAL RING AND FILL
export KLAYOUT_PATH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING_SCRIPT = $(KLAYOUT_PATH)/tech/scripts/sealring.py

# PICTURE
PICTURE_SIZE = 800
