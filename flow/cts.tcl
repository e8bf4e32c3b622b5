source flow/corners.tcl
read_db $::env(RESULTS_DIR)/placed.odb
source flow/modes.tcl
source flow/report.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_scenes placed

# SRAM CLOCK ADVANCE
# Each macro is clocked ahead of its registers: the read path gains the advance, and the macro's
# input hold time of about 1 ns at the slow corner shrinks by it. The tree builds these latencies
# as skew and then removes them.
foreach mode {func shift mbist} {
  set_mode $mode
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set_clock_latency -$::env(SRAM_CLOCK_ADVANCE) [get_pins -of_objects $macro -filter "name =~ A_*CLK"]
  }

  # The host clock leaves the divider flop through its clock-to-output, a buffer, the test mux and a
  # tree of its own. Clocking that flop early brings the host registers nearer the core registers,
  # so that fewer core-to-host paths need hold delay.
  set_clock_latency -$::env(DIVIDER_CLOCK_ADVANCE) [get_pins u_core/u_clocks/host_phase*/CLK]
}
set_mode func

# DIVIDER OUTPUT
# The divider flop's output is also the host clock. Its other loads, the next scan flop among them,
# see a flop clocked early, so they get a delay cell of their own before the tree is built. Behind
# the tree they would hang on clock buffers that hold repair leaves alone.
set divider_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_clocks/host_phase*/Q]] -filter "direction == input"] {
  if {[get_full_name $pin] ne "u_core/u_clocks/u_host_clk_buf/u_buf/A"} {
    lappend divider_loads $pin
  }
}
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $divider_loads -buffer_name divider_delay -net_name divider_data

# TREE
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew

# Port budgets count from the mean arrival at the registers, which the constraints find once the
# tree stands, so they are read again.
set ::clock_tree_built 1
source flow/modes.tcl
estimate_parasitics -placement
report_scenes tree

# DIVIDER ADVANCE TRIM
# The tree builder realises the divider flop's advance loosely (0.81 ns in release 1.2 and 1.48 ns
# in layout 11 for a setting of 1.2 ns), while sign-off holds every port register in shift mode
# within 1.2 ns of the mean arrival. Buffers go in front of the flop's clock pin until its advance
# at the slow corner is within the limit. They can only lower the advance, never raise it.
set divider_clock [get_pins u_core/u_clocks/host_phase*/CLK]
foreach mode {func shift mbist} {
  set_mode $mode
  unset_clock_latency $divider_clock
}
set_mode func
set advance_limit $::env(DIVIDER_ADVANCE_LIMIT)
set trims 0
while {[divider_advance $divider_clock] > $advance_limit} {
  if {[incr trims] > 12} {
    error "the divider flop is still clocked [divider_advance $divider_clock] ns ahead"
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $divider_clock -buffer_name divider_clock_delay -net_name divider_clock
  estimate_parasitics -placement
}
set_dont_touch [get_cells -quiet divider_clock_delay*]
puts [format "tree divider advance %.3f ns with %d buffers in front of its clock pin" [divider_advance $divider_clock] $trims]

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_scenes repaired
report_sram_advance repaired
report_clock_gates cts
report_clock_tree cts
report_hold_cells cts

# CLOCK REPORTS
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $::env(RESULTS_DIR)/cts_latency_$corner.rpt
  report_clock_skew -scenes $corner > $::env(RESULTS_DIR)/cts_skew_$corner.rpt
  foreach pin $macro_pins {
    report_arrival -scene $corner $pin >> $::env(RESULTS_DIR)/cts_macro_arrival_$corner.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/cts_limits.rpt
report_design_area

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
