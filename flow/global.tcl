source flow/corners.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
source flow/modes.tcl
source flow/report.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# The same first global route as the routing stage, saved with its reports so that a placement or
# tree can be judged here before anything is routed in detail.
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/global_congestion.rpt
estimate_parasitics -global_routing
report_scenes global

# REPORTS
report_wire_length -summary -global_route
report_wire_length -global_route -verbose -net [get_nets *] -file $::env(RESULTS_DIR)/global_wires.txt
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end > $::env(RESULTS_DIR)/global_paths_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $::env(RESULTS_DIR)/global_paths_$scene.rpt
}
report_checks -scenes slow -path_delay max -to [get_pins u_core/u_onset/u_correlator/*/D] -group_path_count 3 -format end \
  > $::env(RESULTS_DIR)/global_correlator_slow.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  > $::env(RESULTS_DIR)/global_worst_slow.rpt
report_clock_gates global

write_db $::env(RESULTS_DIR)/global.odb
write_def $::env(RESULTS_DIR)/global.def
