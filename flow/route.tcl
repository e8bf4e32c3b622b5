source flow/corners.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
source flow/modes.tcl
source flow/report.tcl
source flow/parasitics.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)
# The global router's overflow runs ahead of what detailed routing leaves, so it goes on past it and
# the detailed router's markers decide.
global_route -allow_congestion -guide_file $::env(RESULTS_DIR)/route.guide -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_scenes global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_scenes repaired

# ANTENNAS
# The kit's cumulative ratio counts the metal of every layer below, the pins' own metal included.
# Without that the router's check passed a long Metal2 run into an SRAM address pin (ratio 211).
set_antenna_area_ratio -add_lower_metal
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose

source flow/decap.tcl

# FILL CELLS
filler_placement $::env(FILL_CELLS)
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas -report_file $::env(RESULTS_DIR)/route_antenna.rpt

write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def

# TIMING ON EXTRACTED WIRES
extract_corners $::env(RESULTS_DIR)/routed
report_scenes routed
report_wire_length -summary
report_design_area
