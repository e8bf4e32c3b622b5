# Worst and total slack of setup and hold in every scene, one line each
proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%s %-10s setup %7.3f ns tns %9.3f ns, hold %7.3f ns tns %9.3f ns" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Clock arrival at each SRAM against the mean of the core registers, at the slow corner
proc report_sram_advance {stage} {
  set registers [mean_clock_arrival clk_core slow]
  set advances {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      lappend advances [expr {$registers - ($early + $late) / 2}]
    }
  }
  puts [format "%s sram clock advance %.3f to %.3f ns on a mean register arrival of %.3f ns" $stage \
    [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $registers]
}
