# SCAN FLOPS
# Every flop on a functional clock becomes its scan twin. The clk_tck domain stays out, and so do
# synchroniser first stages, which must neither start nor end a chain.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set enable_pin [[$block findInst u_scan_en_buf] findITerm X]
set scan_enable [$enable_pin getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en_core]
  $enable_pin connect $scan_enable
}
set chosen {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
  if {[string match */first_stage* $name] || "clk_tck" in $clocks || ![llength $clocks]} {
    incr kept
  } else {
    lappend chosen $inst
  }
}

# The clocks are all read before the first swap, so that the timer is not updated in between.
foreach inst $chosen {
  set name [$inst getName]
  set twin_master [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
}
puts "scan: [llength $chosen] flops swapped, $kept kept"
