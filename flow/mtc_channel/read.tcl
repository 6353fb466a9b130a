# Libraries of every corner, a saved mtc_channel stage and both modes (design_db, SDC, SDC_SHIFT)

set_thread_count $::env(NUM_THREADS)
set skip_lef 1
source [file dirname [info script]]/../common/kit.tcl
foreach other {TT FF} {
  foreach lib [kit_libs $other] { read_liberty $lib }
}
read_db $design_db

# scenes func_SS to shift_FF
foreach mode {func shift} {
  set_mode $mode
  foreach scene_corner {SS TT FF} {
    define_scene ${mode}_$scene_corner -mode $mode -liberty [kit_libs $scene_corner]
  }
}

proc read_constraints {} {
  read_sdc -mode shift $::env(SDC_SHIFT)
  read_sdc -mode func $::env(SDC)
  set_mode func

  # The flow leaves scan_en free in func, so that the shift paths get hold repair there too.
  unset_case_analysis [get_ports scan_en]
}

# worst setup and hold slack of every scene, in ps
proc scene_slacks {} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "%-9s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
      [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
  }
  join $lines \n
}
