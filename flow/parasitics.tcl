# Extracts the routed wires and gives each corner its own parasitics
proc extract_corners {stem} {
  # The estimates' via values stand in the database, and extraction reads them there, so the cut
  # layers take back the technology LEF's resistance first.
  set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set text [read $lef]
  close $lef
  set tech [ord::get_db_tech]
  foreach {- name body} [regexp -all -inline -line {^LAYER (\w+)\n((?:(?!^END).*\n)*?)^END \1} $text] {
    if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
      [$tech findLayer $name] setResistance $ohms
    }
  }
  extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $stem.spef

  # The kit's rules are nominal. The slow corner takes the maximum wire capacitance, 12% above
  # nominal, and the fast corner the minimum, 12% below.
  set spef [open $stem.spef]
  set nominal [read $spef]
  close $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [open ${stem}_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $scaled
    foreach scene [get_scenes] {
      if {[string match *$corner [get_name $scene]]} {
        read_spef -corner [get_name $scene] ${stem}_$corner.spef
      }
    }
  }
}
