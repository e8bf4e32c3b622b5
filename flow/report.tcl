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

# Gates, gated and free rising-edge registers, macros, and the clock arrival at each, for every clock. Arrivals are the
# late ones at the slow corner and the early ones at the fast corner, as setup and hold read them.
proc report_clock_gates {stage} {
  set gated [dict create]
  set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
  foreach gate $gates {
    set nets [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
          lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }

  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [all_clocks]] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind macro
    } elseif {[dict exists $gated [get_full_name $pin]]} {
      set kind gated
    } else {
      set kind free
    }
    dict lappend groups "[join $clocks ,] $kind" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/CLK]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict lappend groups "[join $clocks ,] gate" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }

  set file [open $::env(RESULTS_DIR)/${stage}_clock_gates.rpt w]
  puts $file [format "%-20s %-6s %6s %24s %24s" clock sinks count "slow late min/mean/max" "fast early min/mean/max"]
  foreach key [lsort [dict keys $groups]] {
    set slow {}
    set fast {}
    foreach {late early} [dict get $groups $key] {
      lappend slow $late
      lappend fast $early
    }
    set line [format "%-20s %-6s %6d %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f" {*}$key [llength $slow] \
      [tcl::mathfunc::min {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::max {*}$fast]]
    puts $file $line
    puts "$stage clock gates $line"
  }
  close $file
}
