# UNIT REGIONS
# Global placement keeps each listed unit inside the area that the floorplan gives it. The areas are
# found from the macros and the rows, so they follow the floorplan's settings.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# Boxes of a master's instances, sorted by the wrapper's index g_macro[m]
proc macro_boxes {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
      set box [$inst getBBox]
      lappend found [list $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
lassign [macro_boxes RM_IHPSG13_1P_256x64_c2_bm_bist] - - history_north_west
lassign [macro_boxes RM_IHPSG13_1P_64x64_c2_bm_bist] state_low - state_high
lassign [macro_boxes RM_IHPSG13_1P_512x64_c2_bm_bist] fragment_low fragment_high

# The keep-out is the placement blockage in the core's north-east corner.
set keepout_x0 $core_x1
set keepout_y0 $core_y1
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == $core_x1 && [$box yMax] == $core_y1} {
    set keepout_x0 [$box xMin]
    set keepout_y0 [$box yMin]
  }
}
if {$keepout_x0 == $core_x1} {
  error "no keep-out blockage in the north-east corner of the core"
}

# EAST AREA
# The combiner and the host port take the fragment macros' column, with the combiner band between
# the macros, and the area north of them up to the keep-out, beside the host pads.
set east_x0 [expr {[lindex $fragment_low 0] - $channel}]
set areas [dict create \
  east [list [list $east_x0 [lindex $fragment_low 1] $core_x1 $keepout_y0] \
             [list $east_x0 $keepout_y0 $keepout_x0 $core_y1]]]
set region_units [dict create \
  east {u_core/u_combiner/* u_core/u_host/*}]

# CHANNEL DENSITY
# Two channels carry the wires between the bands: the row channel between the north history row
# and the state row, which the correlator's outputs cross on their way north, and the corridor
# east of state macro 2 between the demodulator and the combiner. Cells there take the tracks
# that those wires need, so global placement fills them to a low density only.
set channel_boxes [list \
  [list $core_x0 [lindex $history_north_west 3] $core_x1 [lindex $state_low 1]] \
  [list [lindex $state_high 2] [lindex $state_high 1] $east_x0 [lindex $state_high 3]]]
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# UNIT OF EACH CELL
# Synthesis names registers and kit cells by their hierarchy but not the logic between them, so a
# cell without a unit takes that of the first named cell that it drives.
proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc unit_of_inst {inst} {
  upvar #0 unit_cache cache region_units units
  set queue [list $inst]
  set seen [dict create [inst_name $inst] 1]
  while {[llength $queue] && [dict size $seen] < 400} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [inst_name $current]
    if {[info exists cache($name)]} {
      return $cache($name)
    }
    if {[string match u_* $name]} {
      set found ""
      dict for {unit patterns} $units {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set found $unit
          }
        }
      }
      set cache([inst_name $inst]) $found
      return $found
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[dict exists $seen [inst_name $next]]} continue
        dict set seen [inst_name $next] 1
        lappend queue $next
      }
    }
  }
  return ""
}

set regions {}
set groups [dict create]
foreach name $::env(PLACE_REGIONS) {
  set region [odb::dbRegion_create $block $name]
  foreach box [dict get $areas $name] {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $name [odb::dbGroup_create $region $name]
  lappend regions $region
}
set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} continue
  set unit [unit_of_inst $inst]
  if {![dict exists $groups $unit]} continue
  [dict get $groups $unit] addInst $inst
  dict incr members $unit
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach name $::env(PLACE_REGIONS) {
  if {![dict exists $members $name]} {
    error "region $name holds no cell"
  }
  puts [format "region %s: %d cells, %.0f um2" $name [dict get $members $name] [dict get $area $name]]
}
