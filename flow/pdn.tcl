# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VSS takes the inner ring and VDD the outer one. The keep-out's obstructions keep rails and stripes out of it.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with GROUND
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSET) -starts_with GROUND
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Stripes are centred on the core, so that the last one keeps as far from the ring as the first.
# A stripe 4 um from the ring broke TM2.bR.
set core_box [$block getCoreArea]
set stripe_width $::env(STRIPE_WIDTH)
set stripe_pitch $::env(STRIPE_PITCH)
foreach {axis length} [list x [expr {double([$core_box dx]) / $dbu}] y [expr {double([$core_box dy]) / $dbu}]] {
  set count [expr {int(($length - $stripe_pitch / 2 - $stripe_width) / $stripe_pitch) + 1}]
  set stripe_offset($axis) [expr {round(($length - ($count - 1) * $stripe_pitch - $stripe_width) / 2 * 100) / 100.0}]
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset(x) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset(y) -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply bars run north-south on Metal4, VDD! in the periphery and VDDARRAY! in the array
# band. Metal5 stripes at a pitch under either band's height cross both bands in either orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(MACRO_STRIPE_WIDTH) -pitch $::env(MACRO_STRIPE_PITCH) \
  -offset [expr {$::env(MACRO_STRIPE_PITCH) / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# PAD FEEDS
# The kit's supply pads have no supply pin on the edge that faces the core, so the ring's own pad
# connection finds nothing. Each core supply pad gets a strap from its core-side supply pin to its
# ring instead, with TopVia2 cuts wherever the strap crosses its own net on the other top layer.
set tech [ord::get_db_tech]
foreach via [$tech getVias] {
  if {[$via getName] eq "TopVia2EWNS"} {
    set top_via $via
  }
}
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set cut_pitch [expr {round(1.96 * $dbu)}]
set cut_margin [expr {round(1.0 * $dbu)}]
set feed_half [expr {round($::env(FEED_WIDTH) * $dbu / 2)}]
set core_box [$block getCoreArea]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

# Cuts keep off the grid's own TopVia2 arrays, where a stripe meets the ring under the strap.
proc put_cuts {swire box} {
  upvar #0 top_via top_via cut_pitch cut_pitch cut_margin cut_margin
  set taken {}
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} continue
    set via [$sbox getBlockVia]
    set name [expr {$via ne "NULL" ? [$via getName] : [[$sbox getTechVia] getName]}]
    if {[string match via6_7_* $name] || $name eq [$top_via getName]} {
      lappend taken [list [expr {[$sbox xMin] - $cut_pitch}] [expr {[$sbox yMin] - $cut_pitch}] \
                          [expr {[$sbox xMax] + $cut_pitch}] [expr {[$sbox yMax] + $cut_pitch}]]
    }
  }
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + $cut_margin}]} {$x <= $x1 - $cut_margin} {incr x $cut_pitch} {
    for {set y [expr {$y0 + $cut_margin}]} {$y <= $y1 - $cut_margin} {incr y $cut_pitch} {
      set free 1
      foreach area $taken {
        lassign $area ax0 ay0 ax1 ay1
        if {$x > $ax0 && $x < $ax1 && $y > $ay0 && $y < $ay1} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $top_via $x $y STRIPE
      }
    }
  }
}

# A strap must keep clear of the other rail's rings and stripes on its own layer. The stripes run on
# past the inner ring to the outer one, and wide top metal needs 5 um beside a long parallel run (TM2.bR).
set clearance [expr {round(5.0 * $dbu)}]
foreach name {VDD VSS} {
  set top_shapes($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [$sbox getTechLayer]
      if {$layer ne $top1 && $layer ne $top2} continue
      lappend top_shapes($name) [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

# The clearance applies beside the strap. Its end stops at its own ring's far edge, and the ring
# spacing beyond it is the grid's own.
proc strap_blocked {strap layer net_name across} {
  upvar #0 clearance clearance top_shapes top_shapes
  lassign $strap x0 y0 x1 y1
  set side_x [expr {$across ? 0 : $clearance}]
  set side_y [expr {$across ? $clearance : 0}]
  foreach shape $top_shapes($net_name) {
    lassign $shape shape_layer sx0 sy0 sx1 sy1
    if {$shape_layer ne $layer} continue
    if {$sx0 < $x1 + $side_x && $sx1 > $x0 - $side_x && $sy0 < $y1 + $side_y && $sy1 > $y0 - $side_y} {
      return 1
    }
  }
  return 0
}

set fed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_v(dd|ss)_} [$inst getName] -> kind]} continue
  set iterm [$inst findITerm v$kind]
  set net [$iterm getNet]
  set swire [lindex [$net getSWires] 0]
  set pad [$inst getBBox]
  if {[$pad xMax] <= [$core_box xMin]} {
    set edge west
  } elseif {[$pad xMin] >= [$core_box xMax]} {
    set edge east
  } elseif {[$pad yMax] <= [$core_box yMin]} {
    set edge south
  } else {
    set edge north
  }
  set across [expr {$edge in {west east}}]

  # own ring on this side, and whether it is the outer one
  set ring {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} continue
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set facing [expr {$across ? [$sbox getDY] > [$sbox getDX] : [$sbox getDX] > [$sbox getDY]}]
    set near [dict get {west 0 south 1 east 2 north 3} $edge]
    set beyond [expr {$edge in {west south} ? [lindex $box [expr {$near + 2}]] < [lindex [list [$core_box xMin] [$core_box yMin]] $near] \
                                            : [lindex $box [expr {$near - 2}]] > [lindex [list [$core_box xMax] [$core_box yMax]] [expr {$near - 2}]]}]
    if {$facing && $beyond} {
      set ring [list [$sbox getTechLayer] $box]
    }
  }
  lassign $ring ring_layer ring_box

  # In the pads the VSS bus lies on the core side of the VDD bus and runs on TopMetal1 through every
  # pad and filler, so VDD straps leave on TopMetal2. VSS straps cross the outer VDD ring on the top
  # layer that this side of the ring does not use.
  if {$kind eq "dd"} {
    set strap_layer $top2
  } else {
    set strap_layer [expr {$ring_layer eq $top1 ? $top2 : $top1}]
  }

  # core-side supply pin: on the strap's layer if the pad has one there, else on the other top layer
  set pin {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $top1 && $layer ne $top2} continue
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set depth [expr {$across ? [$rect dx] : [$rect dy]}]
    if {$depth < 10 * $dbu} continue
    if {$pin eq "" || $layer eq $strap_layer} {
      set pin [list $layer $box]
    }
  }
  lassign $pin pin_layer pin_box

  # strap from the pin to the far side of the ring, as wide as the setting allows and as near the
  # pad's middle as the other rail's stripes leave room for, inside the pin
  set other [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]
  if {$across} {
    set from [expr {$edge eq "west" ? [lindex $pin_box 0] : [lindex $pin_box 2]}]
    set to [expr {$edge eq "west" ? [lindex $ring_box 2] : [lindex $ring_box 0]}]
    set low [lindex $pin_box 1]
    set high [lindex $pin_box 3]
  } else {
    set from [expr {$edge eq "south" ? [lindex $pin_box 1] : [lindex $pin_box 3]}]
    set to [expr {$edge eq "south" ? [lindex $ring_box 3] : [lindex $ring_box 1]}]
    set low [lindex $pin_box 0]
    set high [lindex $pin_box 2]
  }
  set middle [expr {($low + $high) / 2}]
  set strap {}
  for {set half $feed_half} {$half >= 5 * $dbu && $strap eq ""} {incr half [expr {-$dbu}]} {
    for {set shift 0} {$middle + $shift + $half <= $high && $strap eq ""} {incr shift $dbu} {
      foreach side {1 -1} {
        set centre [expr {$middle + $side * $shift}]
        if {$centre - $half < $low || $centre + $half > $high} continue
        if {$across} {
          set box [list [expr {min($from, $to)}] [expr {$centre - $half}] [expr {max($from, $to)}] [expr {$centre + $half}]]
        } else {
          set box [list [expr {$centre - $half}] [expr {min($from, $to)}] [expr {$centre + $half}] [expr {max($from, $to)}]]
        }
        if {![strap_blocked $box $strap_layer $other $across]} {
          set strap $box
          break
        }
      }
    }
  }
  if {$strap eq ""} {
    error "no room for the supply strap of [$inst getName]"
  }
  odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
  if {$pin_layer ne $strap_layer} {
    put_cuts $swire [overlap $strap $pin_box]
  }
  if {$ring_layer ne $strap_layer} {
    put_cuts $swire [overlap $strap $ring_box]
  }
  incr fed
}
puts "pdn: $fed core supply pads feed the ring"
