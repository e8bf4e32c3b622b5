set channel $::env(MACRO_CHANNEL)

# SRAMS BY USER
# Each group is sorted by the wrapper's index g_macro[m].
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index [$inst getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set history [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set state [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set fragment [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]

# Places on the site grid from the core's corner, which is also on the manufacturing grid, rounding
# up so that no channel shrinks.
proc put_macro {name x y orientation} {
  upvar #0 core_x0 core_x0 core_y0 core_y0 site_width site_width row_height row_height
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($corner) / $dbu}}
}

# HISTORY
# Two rows of two face the correlator band between them: the south row is mirrored so that its
# pins face north, and the adder tree takes the middle of the band.
# The columns stand against the west edge and leave a wide gap between them, which carries the
# correlator's outputs north to the estimator and the demodulator.
lassign [put_macro [lindex $history 0] [expr {$core_x0 + $::env(MACRO_WEST_GAP)}] [expr {$core_y0 + $::env(SOUTH_BAND)}] MX] \
  west_x south_row_y west_end south_row_top
lassign [put_macro [lindex $history 1] [expr {$west_end + $::env(MACRO_MIDDLE_GAP)}] $south_row_y MX] east_x
lassign [put_macro [lindex $history 2] $west_x [expr {$south_row_top + $::env(CORRELATOR_BAND)}] R0] - north_row_y - north_row_top
put_macro [lindex $history 3] $east_x $north_row_y R0

# STATE MEMORY
# Two face the demodulator band from below and the third from above.
lassign [put_macro [lindex $state 0] $west_x [expr {$north_row_top + $channel}] MX] - state_low_y state_end state_low_top
put_macro [lindex $state 1] $east_x $state_low_y MX
lassign [put_macro [lindex $state 2] $west_x [expr {$state_low_top + $::env(DEMOD_BAND)}] R0] - state_high_y

# FRAGMENT BUFFERS
# East, facing the combiner band between them, and south of the keep-out with a channel to spare.
set fragment_master [[$block findInst [lindex $fragment 0]] getMaster]
set fragment_width [expr {double([$fragment_master getWidth]) / $dbu}]
set fragment_height [expr {double([$fragment_master getHeight]) / $dbu}]
set fragment_x [expr {$core_x1 - $channel - $fragment_width}]
set fragment_low_y $state_high_y
set fragment_high_y [expr {$keepout_y0 - $channel - $fragment_height}]
set fragment_high_y [expr {$core_y0 + floor(($fragment_high_y - $core_y0) / $row_height) * $row_height}]
if {$fragment_x < $state_end + $channel} {
  error "the fragment buffers overlap the state memory column"
}
if {$fragment_high_y < $fragment_low_y + $fragment_height + $channel} {
  error "no room for the combiner band below the keep-out"
}
put_macro [lindex $fragment 0] $fragment_x $fragment_low_y MX
put_macro [lindex $fragment 1] $fragment_x $fragment_high_y R0
