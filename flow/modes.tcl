# MODES AND SCENES
# Every mode is timed at both corners. The constraints read the mode from a Tcl variable, and the
# functional file sets it only where it is unset, so it goes first.
unset -nocomplain ::mode
foreach mode {func shift mbist} {
  read_sdc -mode $mode constraints/$mode.sdc
}
set scene_names [lmap scene [get_scenes] {get_name $scene}]
foreach corner {slow fast} {
  set corner_libraries [lmap library [get_libs *_${corner}_*] {get_name $library}]
  foreach mode {shift mbist} {
    if {"${mode}_$corner" ni $scene_names} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries
    }
  }
}
set_mode func
