# Worst and total slack of setup and hold in every scene, one line each
proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%s %-10s setup %7.3f ns tns %9.3f ns, hold %7.3f ns tns %9.3f ns" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Clock arrival at the divider flop ahead of the mean of the core registers, at the slow corner
proc divider_advance {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {[mean_clock_arrival clk_core slow] - $early}]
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

# Levels of the clock tree from each clock's source to its register and macro clock pins, and the
# buffers, inverters, gates and muxes on the way, for every clock. A test clock mux is followed on
# the input that carries the sink's own clock.
proc report_clock_tree {stage} {
  set roots [dict create clk_core u_pad_clk clk_smp u_pad_smp_clk clk_tck u_pad_jtag_tck \
    clk_host u_core/u_clocks/u_host_clk_buf/u_buf]
  set block [ord::get_db_block]
  set levels [dict create]
  set cells [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [all_clocks]] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set clock [lindex [lsort $clocks] 0]
    if {![dict exists $roots $clock]} continue
    set root [dict get $roots $clock]
    set iterm [$block findITerm [get_full_name $pin]]
    set path [clock_path_to $iterm $root 0]
    if {$path eq "none"} continue
    dict lappend levels $clock [llength $path]
    foreach inst $path {
      dict set cells $clock $inst 1
    }
  }
  set file [open $::env(RESULTS_DIR)/${stage}_clock_tree.rpt w]
  puts $file [format "%-10s %6s %6s %6s %6s %7s %9s" clock sinks min mean max cells area_um2]
  foreach clock [lsort [dict keys $levels]] {
    set depth [dict get $levels $clock]
    set area 0.0
    set count 0
    foreach name [dict keys [dict get $cells $clock]] {
      set master [[$block findInst $name] getMaster]
      if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set line [format "%-10s %6d %6d %6.2f %6d %7d %9.0f" $clock [llength $depth] [tcl::mathfunc::min {*}$depth] \
      [expr {double([tcl::mathop::+ {*}$depth]) / [llength $depth]}] [tcl::mathfunc::max {*}$depth] $count $area]
    puts $file $line
    puts "$stage clock tree $line"
  }
  close $file
}

# Cells between a clock pin and the instance named root, nearest the pin first, or "none"
proc clock_path_to {iterm root depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 40} {
    return none
  }
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    return none
  }
  set inst [$driver getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq $root} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set inputs [list [$inst findITerm A]]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set inputs [list [$inst findITerm CLK]]
  } elseif {[string match sg13g2_mux2_* $master]} {
    set inputs [list [$inst findITerm A0] [$inst findITerm A1]]
  } else {
    return none
  }
  foreach input $inputs {
    set rest [clock_path_to $input $root [expr {$depth + 1}]]
    if {$rest ne "none"} {
      return [linsert $rest 0 $name]
    }
  }
  return none
}

# Hold cells by the clocks of the registers that start and end their paths
proc report_hold_cells {stage} {
  set pairs [dict create]
  set hold_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dlygate*"]
  foreach cell [get_cells -quiet -hierarchical hold*] {
    if {[lsearch -exact $hold_cells $cell] < 0} {
      lappend hold_cells $cell
    }
  }
  foreach cell $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set starts {}
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      set clocks [lmap clock [get_property $start clocks] {get_name $clock}]
      lappend starts {*}[expr {[llength $clocks] ? $clocks : "port"}]
    }
    set ends {}
    set into ""
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $end] ref_name]]} {
        set into " (SRAM inputs)"
      }
      foreach register_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "name =~ *CLK"] {
        lappend ends {*}[lmap clock [get_property $register_pin clocks] {get_name $clock}]
      }
    }
    set key "[join [lsort -unique $starts] ,] to [join [lsort -unique $ends] ,]$into"
    dict lappend pairs $key [get_property $cell area]
  }
  set file [open $::env(RESULTS_DIR)/${stage}_hold_cells.rpt w]
  foreach key [lsort [dict keys $pairs]] {
    set areas [dict get $pairs $key]
    set line [format "%-40s %6d cells %9.0f um2" $key [llength $areas] [tcl::mathop::+ {*}$areas]]
    puts $file $line
    puts "$stage hold cells $line"
  }
  close $file
}
