source flow/corners.tcl
read_db $::env(RESULTS_DIR)/routed.odb
set ::clock_tree_built 1
source flow/modes.tcl
source flow/report.tcl
source flow/parasitics.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(LAYER_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(LAYER_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUST_UPPER)

# TIMING ON EXTRACTED WIRES
extract_corners $::env(RESULTS_DIR)/routed
report_scenes routed

# Antenna ratios count the metal of the layers below, as in the routing stage.
set_antenna_area_ratio -add_lower_metal

# HOLD CELL TRIM
# Hold repair pads one end at a time, so a delay cell that several ends share can leave more delay
# than the worst of them needs, and on a path short of setup margin that costs slack. A delay cell on
# such a path goes when every path through it keeps the hold margin, and a guard, without its delay
# at the fast corner. The worst setup paths go first, and each removal is timed before the next.
proc trim_hold_cells {setup_target hold_floor} {
  set candidates {}
  foreach cell [get_cells -quiet -hierarchical hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup < $setup_target} {
      lappend candidates [list [get_full_name $cell] $setup]
    }
  }
  set removed 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] >= $setup_target} continue
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {[get_property $output slack_min] - $delay < $hold_floor} continue
    remove_buffers $name
    incr removed
  }
  puts "eco hold cells removed on paths under $setup_target ns of setup slack: $removed"
}

# REPAIR ROUNDS
# Each round repairs on the wires that the last one extracted. Fillers and decap cells go for the
# repair and come back behind it, and only the nets that the repair touched are routed again.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  remove_fillers
  global_route -start_incremental -allow_congestion
  repair_design -cap_margin 5 -slew_margin 5
  trim_hold_cells $::env(ECO_SETUP_MARGIN) [expr {$::env(ECO_HOLD_MARGIN) + $::env(HOLD_TRIM_GUARD)}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  source flow/decap.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
  extract_corners $::env(RESULTS_DIR)/eco_$round
  report_scenes "eco $round"
}

# CHECKS
check_placement -verbose
check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
  sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS_DIR)/final.v

# REPORTS
report_scenes final
report_sram_advance final
report_clock_gates final
report_clock_tree final
puts [format "final divider advance %.3f ns" [divider_advance [get_pins u_core/u_clocks/host_phase*/CLK]]]
report_hold_cells final

# Three worst setup, hold and clock-gate enable paths of every scene
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  set file $::env(RESULTS_DIR)/final_paths_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end > $file
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $file
  report_checks -scenes $scene -path_delay max -to $gate_enables -group_path_count 3 -format end >> $file
  report_checks -scenes $scene -path_delay min -to $gate_enables -group_path_count 3 -format end >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/final_limits.rpt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $::env(RESULTS_DIR)/final_skew_$corner.rpt
  report_clock_latency -scenes $corner > $::env(RESULTS_DIR)/final_latency_$corner.rpt
}
report_wire_length -summary
report_design_area
