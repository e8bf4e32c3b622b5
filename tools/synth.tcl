set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_flatten_separator /

# RULES
# Registers keep their names and polarity, so that the layout's netlist can be proved against the RTL.
# Registers that are constant, unread or equal to another from reset on go, as the policy allows,
# except the Gray pointers of the sample FIFO: each bit is the source of a crossing, and the top bit
# would otherwise join the binary pointer's.
set_design_rules -same_polarity
set_register_policy -also tools/crossing_registers.txt keep

# A second run keeps every module, optimised across its borders, only to count cells by unit.
set by_unit [expr {[lindex $argv 0] eq "units"}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# SOURCES
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
if {$by_unit} {
  report_cell_usage > $out/synth_units.rpt
  set units {
    u_core/u_clocks u_core/u_sample_in u_core/u_slot u_core/u_onset/u_history u_core/u_onset/u_correlator
    u_core/u_onset u_core/u_estimator u_core/u_state_mem u_core/u_demod u_core/u_combiner u_core/u_host
    u_core/u_regs u_core/u_mbist u_core u_tap u_bsr
  }
  set report [open $out/synth_units.txt w]
  puts $report [format "%-30s %8s %12s %10s" unit cells area_um2 registers]
  foreach unit $units {
    set cells [get_cells -quiet $unit/*]
    set area 0.0
    set registers 0
    foreach cell $cells {
      set master [get_property $cell ref_name]
      if {[string match RM_IHPSG13* $master]} continue
      set area [expr {$area + [get_property $cell area]}]
      if {[regexp {^sg13g2_(s?df|dl)} $master]} { incr registers }
    }
    puts $report [format "%-30s %8d %12.0f %10d" $unit [llength $cells] $area $registers]
  }
  close $report
} else {
  report_results > $out/synth_results.rpt
  report_cell_usage > $out/synth_cells.rpt
  write_netlist $out/synth.v
}
