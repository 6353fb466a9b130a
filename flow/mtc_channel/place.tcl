# mtc_channel placement, scan chains and repair (SDC, IN, OUT, NUM_THREADS)

set_thread_count $::env(NUM_THREADS)
set skip_lef 1
source [file dirname [info script]]/../common/kit.tcl
read_db $::env(IN)/floorplan.odb
read_sdc $::env(SDC)

# The flow leaves the scan enable free, so that the shift paths get hold repair together with
# the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# link registers along the north edge, found as the drivers of the link pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_registers {}
set link_area 0.0
foreach bterm [$block getBTerms] {
  if {![string match lnk_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  # The scan flops have QN only, so an inverter may stand between the register and the pin.
  set driver [[$bterm getNet] getFirstOutput]
  set insts {}
  while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]
         && [llength $insts] < 2 && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    lappend insts [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    error "[$bterm getName] is not driven by a register"
  }
  lappend insts [$driver getInst]
  foreach inst $insts {
    lappend link_registers $inst
    set master [$inst getMaster]
    set link_area [expr {$link_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set link_registers [lsort -unique $link_registers]
if {[llength $link_registers] < 190} {
  error "only [llength $link_registers] link registers found"
}
# At 40% the band leaves room for the select in front of each register.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set rows [expr {max(4, int(ceil($link_area / 0.40 / [$core dx] / $row_height)))}]
set region [odb::dbRegion_create $block link]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $rows * $row_height}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region link]
foreach inst $link_registers { $group addInst $inst }
puts [format "link registers and their inverters: %d in the top %d rows" [llength $link_registers] $rows]

# first global placement, with the scan inputs still open
global_placement -timing_driven -density 0.72

# scan chains by location
set scan_chains 16
set scan_clock_order {ch_clk ring_clk}
source [file dirname [info script]]/../common/scan_stitch.tcl
global_connect

# a buffer on every port, so that the top sees one small cell behind each pin
buffer_ports -inputs -outputs

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# slow corner with 5% derates and 25 ps of setup uncertainty, from the SDC
estimate_parasitics -placement
set stream [open $::env(OUT)/summary.txt w]
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; utilization %.1f%%" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [expr {100 * [rsz::utilization]}]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} > $::env(OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(OUT)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT)/limits.txt

write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
write_verilog $::env(OUT)/placed.v

set report_file $::env(OUT)/cells.txt
source [file dirname [info script]]/../common/cell_report.tcl
