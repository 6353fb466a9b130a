# ASAP7 technology and cells, and the Liberty of one corner (skip_lef, corner: SS, TT or FF)

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_vts {R L SL}

proc kit_libs {corner} {
  global platform kit_vts
  set files {}
  foreach vt $kit_vts {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [lsort [glob -directory $platform/lib/NLDM \
        "asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*"]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

if {![info exists skip_lef] || !$skip_lef} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
if {![info exists corner]} { set corner SS }
foreach lib [kit_libs $corner] { read_liberty $lib }

# cells that the steps may not add or size to
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* SDFL*}
