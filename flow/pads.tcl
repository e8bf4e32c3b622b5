# SUPPLY PINS OF THE RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
make_fake_io_site -name pad_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset

# PAD ORDER
# West and east run south to north, north and south run west to east. The VDD and VSS pads last on
# the north and east edges face the northeast keep-out, which has no stripe, so the core ring takes
# their current around the kept corner.
set pad_order {
  west  {smp_i_0 smp_i_1 smp_i_2 smp_i_3 smp_i_4 smp_i_5 smp_i_6 smp_i_7 smp_clk vdd_west vss_west
         smp_sync smp_q_0 smp_q_1 smp_q_2 smp_q_3 smp_q_4 smp_q_5 smp_q_6 smp_q_7}
  east  {host_rx_valid host_rx_data_0 host_rx_data_1 host_rx_data_2 host_rx_data_3 host_rx_data_4
         host_rx_data_5 host_rx_data_6 host_rx_data_7 host_tx_valid host_tx_data_0 host_tx_data_1
         host_tx_data_2 host_tx_data_3 host_tx_data_4 host_tx_data_5 host_tx_data_6 host_tx_data_7
         iovdd_east iovss_east vdd_east vss_east}
  north {vdd_north vss_north iovdd_north iovss_north host_tx_ready host_rx_ready host_clk vdd_north vss_north}
  south {vdd_south vss_south jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n clk rst_n test_mode scan_en
         iovdd_south iovss_south vdd_south vss_south}
}

# PLACEMENT
# Each pad has an equal share of its row, so neighbours never abut.
set row_length [expr {$die - 2 * ($pad_offset + $::env(IO_LENGTH))}]
dict for {edge order} $pad_order {
  set row IO_[string toupper $edge]
  set remaining [lsort $pads($edge)]
  set placed {}
  foreach key $order {
    set index [lsearch -regexp $remaining "^u_pad_${key}\\d*\$"]
    if {$index < 0} {
      error "no pad left for $key on the $edge edge"
    }
    lappend placed [lindex $remaining $index]
    set remaining [lreplace $remaining $index $index]
  }
  if {[llength $remaining]} {
    error "pads without a place on the $edge edge: $remaining"
  }
  set pitch [expr {$row_length / [llength $placed]}]
  set position [expr {$pad_offset + $::env(IO_LENGTH) + ($pitch - $::env(IO_WIDTH)) / 2.0}]
  foreach pad $placed {
    place_pad -row $row -location [expr {round($position)}] $pad
    set position [expr {$position + $pitch}]
  }
}

place_corners sg13g2_Corner

# FILLERS AND BOND PADS
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]

# PORT PINS
# Each port gets one pin, on Metal5 over its pad cell's signal pin. Signals stay at or below Metal5, and
# the router then sees one terminal for each port.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set pinned 0
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} continue
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $metal5} {
        odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
    $bpin setPlacementStatus FIRM
    incr pinned
  }
}
puts "pads: $pinned port pins on Metal5"
remove_io_rows
