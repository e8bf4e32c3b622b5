set platform $::env(PLATFORM_DIR)

# PHYSICAL VIEWS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# SLOW AND FAST CORNERS
# Setup is timed at the slow corner, hold at both.
define_corners slow fast
foreach {corner cells pads suffix} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$pads.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/${macro}_$suffix.lib
  }
}
