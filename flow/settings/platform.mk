export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Pads, the clock gates, the bus holder and a flop that the kit's own flow bars stay out of synthesis and
# repair. The clock-gate wrapper instantiates its gate by name, and synthesis keeps it.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
