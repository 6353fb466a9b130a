# Instance counts by unit, threshold voltage and kind, into report_file

set units {}
set vts {}
set kinds {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr kinds physical
    continue
  }
  incr total
  set name [$inst getName]
  set unit [expr {[regexp {^([^./]+)[./]} $name -> first] ? $first : "(top level)"}]
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> vt]} { dict incr vts $vt }
  if {[regexp {^SDF} $master]} {
    dict incr kinds "scan flops"
  } elseif {[regexp {^ICG} $master]} {
    dict incr kinds "clock gates"
  } elseif {[regexp {^(DLL|DHL)} $master]} {
    dict incr kinds "lockup latches"
  } elseif {[regexp {^(BUF|HB)} $master]} {
    dict incr kinds buffers
  }
}

set stream [open $report_file w]
puts $stream [format "%-24s %8d" "placed instances" $total]
puts $stream "\nby unit"
foreach unit [lsort [dict keys $units]] {
  puts $stream [format "  %-22s %8d" $unit [dict get $units $unit]]
}
puts $stream "\nby threshold voltage"
foreach vt [lsort [dict keys $vts]] {
  set count [dict get $vts $vt]
  puts $stream [format "  %-22s %8d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $stream "\nby kind"
foreach kind [lsort [dict keys $kinds]] {
  puts $stream [format "  %-22s %8d" $kind [dict get $kinds $kind]]
}
close $stream
