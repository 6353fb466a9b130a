# Every flop becomes its scan twin (DFFHQNx<n> to SDFHx<n>, DFFLQNx<n> to SDFLx<n>) on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master -> edge size suffix]} continue
  set twin [$db findMaster SDF${edge}x${size}_${suffix}]
  if {$twin eq "NULL"} {
    lappend missing $master
    continue
  }

  # The twin has more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Any other register would be left out of the chains, so stop here.
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match "lockup_*" [$inst getName]]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $missing] || [llength $plain]} {
  error "scan swap: no twin for [lsort -unique $missing]; not swapped: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops now scan flops"
