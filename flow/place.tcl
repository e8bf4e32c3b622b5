source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

# A query in the constraints that finds nothing stops the stage.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $unmatched]} {
  error "constraints that match nothing: [join $unmatched {; }]"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFERS
# Synthesis buffers go before placement, except the kit cells that the RTL places by name.
set_dont_touch [get_cells {u_scan_out_* u_scan_en_buf u_core/u_clocks/u_host_clk_buf/u_buf}]
remove_buffers

source flow/regions.tcl

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source flow/scan_stitch.tcl

# PLACEMENT WITH THE CHAINS
# Wire length alone: timing-driven placement drew 6% more wire on this die and crowded the
# demodulator band, and the repair below meets setup without it.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# The regions and the channel densities guide global placement alone. Legalisation, buffers and
# the tree then go by their loads, wherever they are.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# Worst and total negative slack of the endpoints that clk_core captures
proc report_core_slack {when} {
  set file $::env(RESULTS_DIR)/place_clk_core_ends.rpt
  report_checks -path_group clk_core -format end -group_path_count 1000000 > $file
  set worst {}
  set total 0.0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {\s(-?\d+\.\d+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  close $report
  puts [format "clk_core %s: wns %.3f ns, tns %.3f ns" $when $worst $total]
}
report_core_slack "after placement"

# SETUP REPAIR
repair_timing -setup
detailed_placement
global_connect
estimate_parasitics -placement

report_core_slack "after setup repair"

# CONSTRAINT CHECKS
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks \
  > $::env(RESULTS_DIR)/place_check_setup.rpt
set report [open $::env(RESULTS_DIR)/place_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  error "constraint gaps:\n$findings"
}

# PLACEMENT CHECKS
check_placement -verbose
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    error "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name was moved by placement"
  }
}

# SUPPLY CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING AT THE SLOW CORNER
report_checks -path_group clk_core -format full_clock_expanded -fields {slew capacitance fanout} \
  > $::env(RESULTS_DIR)/place_clk_core.rpt
report_checks -group_path_count 5 > $::env(RESULTS_DIR)/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/place_limits.rpt
report_wns
report_tns
report_design_area

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000
  sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $::env(RESULTS_DIR)/placed.v
