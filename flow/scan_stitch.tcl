# SCAN FLOPS BY PLACE
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# CHAIN ENDS
# Chain i enters on the core side of pad smp_i[i] and leaves through the placeholder buffer
# u_scan_out_i; the chains are dealt out south to north in the order of their input pads.
set chains $::env(SCAN_CHAINS)
set entries {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [$block findInst u_pad_smp_i_$chain]
  lappend entries [list $chain [lindex [$pad getLocation] 1]]
}
set entries [lsort -integer -index 1 $entries]

# STITCHING
# Each chain takes an equal slice of the flops by height and runs through it in columns,
# west to east, alternately up and down.
set sorted [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $sorted]) / $chains))}]
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
set lengths {}
for {set slice 0} {$slice < $chains} {incr slice} {
  set chain [lindex $entries $slice 0]
  set members {}
  foreach flop [lrange $sorted [expr {$slice * $per_chain}] [expr {($slice + 1) * $per_chain - 1}]] {
    lassign $flop inst x y
    set lane [expr {$x / $column}]
    lappend members [list $inst $lane [expr {$lane % 2 ? -$y : $y}]]
  }
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]

  set previous [[[$block findInst u_pad_smp_i_$chain] findITerm p2c] getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getId]]
      $output connect $previous
    }
  }

  # The tie cell that held the placeholder low goes with its net.
  set exit_buffer [$block findInst u_scan_out_$chain]
  set exit_pin [$exit_buffer findITerm A]
  set tie_net [$exit_pin getNet]
  set kept [$exit_buffer isDoNotTouch]
  $exit_buffer setDoNotTouch 0
  $exit_pin disconnect
  $exit_pin connect $previous
  $exit_buffer setDoNotTouch $kept
  odb::dbInst_destroy [$block findInst u_scan_tie_$chain]
  odb::dbNet_destroy $tie_net
  lappend lengths [llength $members]
}
puts "scan: $chains chains of [join $lengths {, }] flops"
