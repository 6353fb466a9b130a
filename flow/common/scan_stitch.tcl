# Scan chains by location, after a first global placement (set scan_chains, scan_clock_order)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock root of a register: {port inverted}, walking back through buffers, inverters and gates
proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list none $inverted] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return [list [$net getName] $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master -> kind]} {
      if {[string match "*INV" $kind]} { set inverted [expr {!$inverted}] }
      set iterm [$inst findITerm A]
    } else {
      return [list [$net getName] $inverted]
    }
  }
  error "scan stitch: clock of [[$iterm getInst] getName] not found"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# columns of about six microns, up in even columns and down in odd ones
proc serpentine {insts} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {$x / (6 * $dbu)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A lockup latch on the launching clock follows every change of clock and ends every chain,
# so the next segment, or the next block, may be clocked early by up to half a period.
proc add_lockup {name after} {
  global block db
  set falling [string match "SDFL*" [[$after getMaster] getName]]
  set master [$db findMaster [expr {$falling ? "DHLx1_ASAP7_75t_R" : "DLLx1_ASAP7_75t_R"}]]
  set latch [odb::dbInst_create $block $master $name]
  $latch setLocation {*}[$after getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $after QN]
  return $latch
}

# registers by clock and edge
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "SDF*" $master]} continue
  lassign [clock_root [$inst findITerm CLK]] root inverted
  set falling [expr {[string match "SDFL*" $master] ^ $inverted}]
  dict lappend domains [list $root $falling] $inst
}
set clocks $scan_clock_order
foreach key [lsort [dict keys $domains]] {
  if {[lindex $key 0] ni $clocks} { lappend clocks [lindex $key 0] }
}

# Chain k runs from scan_in[k] to scan_out[k] through the k-th band from the bottom of each
# clock's flops, west to east in columns. Within a clock the falling-edge flops come first, so
# that no value passes two flops in one cycle.
set chains [lrepeat $scan_chains {}]
foreach clock $clocks {
  foreach falling {1 0} {
    if {![dict exists $domains [list $clock $falling]]} continue
    set flops [dict get $domains [list $clock $falling]]
    set by_height [lmap inst $flops { list [lindex [center $inst] 1] $inst }]
    set by_height [lmap item [lsort -integer -index 0 $by_height] { lindex $item 1 }]
    set count [llength $by_height]
    for {set k 0} {$k < $scan_chains} {incr k} {
      set first [expr {$k * $count / $scan_chains}]
      set last [expr {($k + 1) * $count / $scan_chains - 1}]
      set band [serpentine [lrange $by_height $first $last]]
      lset chains $k [concat [lindex $chains $k] [list [list $clock $band]]]
      puts "scan stitch: chain $k, $clock [expr {$falling ? "falling" : "rising"}], [llength $band] flops"
    }
  }
}

# no chain or segment ends on a synchronizer flop
proc not_last_sync {band} {
  set last [expr {[llength $band] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match "*.stage\\\[*" [[lindex $band $i] getName]]} break
  }
  if {$i < 0 || $i == $last} { return $band }
  set keep [lindex $band $i]
  concat [lreplace $band $i $i] [list $keep]
}

# connect
set latches 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  set previous_clock ""
  set previous ""
  foreach segment [lindex $chains $k] {
    lassign $segment clock band
    if {![llength $band]} continue
    set band [not_last_sync $band]
    if {$previous ne "" && $clock ne $previous_clock} {
      set latch [add_lockup "lockup_${k}_[incr latches]" $previous]
      set net [output_net $latch Q]
    }
    foreach flop $band {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
      set previous $flop
    }
    set previous_clock $clock
  }
  if {$previous eq ""} { error "scan stitch: chain $k is empty" }
  set latch [add_lockup "lockup_${k}_[incr latches]" $previous]

  # the RTL ties the scan output low; the latch drives it now
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect [output_net $latch Q]
}

# every scan flop is on a chain
set open {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} { error "scan stitch: [llength $open] scan flops on no chain, such as [lindex $open 0]" }
puts "scan stitch: $scan_chains chains, $latches lockup latches"
