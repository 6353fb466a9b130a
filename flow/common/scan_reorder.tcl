# Scan chains in clock-leaf order, after the clock tree (keeps each chain's flops, ends and latches)

set block [ord::get_db_block]

# next element of a chain: {kind element}, through the buffers and inverter pairs that repair
# put on the net
proc scan_next {net {depth 0} {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match "SDF*" [[$inst getMaster] getName]]} { return [list flop $inst] }
      if {$pin eq "D" && [string match "lockup_*" [$inst getName]]} { return [list latch $inst] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port $bterm] }
    }
    # a hardened block's input ends the chain as a port does
    foreach iterm [$net getITerms] {
      if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]] && [$iterm isInputSignal]} {
        return [list port $iterm]
      }
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} continue
      set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}] \
        [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      if {$found ne {}} { return $found }
    }
  }
  return {}
}

# pin of an element that takes the chain, and its net before the move
proc chain_input {kind element} {
  if {$kind eq "flop"} { return [$element findITerm SI] }
  if {$kind eq "latch"} { return [$element findITerm D] }
  return $element
}

# buffers and inverters left with no load go, and their nets with them
proc drop_unloaded {nets} {
  global block
  while {[llength $nets]} {
    set more {}
    foreach net [lsort -unique $nets] {
      if {[llength [$net getBTerms]]} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
      lappend more [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    set nets $more
  }
}

proc clock_net {flop} { [$flop findITerm CLK] getNet }

# clock arrival at a flop in a scene, midway between early and late
proc clock_arrival {flop scene} {
  set pin [sta::find_pin "[$flop getName]/CLK"]
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 1e9 }
  expr {($early + $late) / 2}
}

# The scan input's window from the top is tight for a chain's first flop, so the chain starts
# on the leaf whose arrival lies nearest the clock's mean in every scene of scan_head_scenes.
proc head_leaf {flops} {
  global scan_head_clock scan_head_scenes
  if {![info exists ::scan_head_means]} {
    foreach scene $scan_head_scenes {
      dict set ::scan_head_means $scene [mean_clock_arrival $scan_head_clock $scene]
    }
  }
  set best ""
  set best_gap 1e9
  set seen {}
  foreach flop $flops {
    set net [clock_net $flop]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set gap 0
    foreach scene $scan_head_scenes {
      set gap [expr {max($gap, abs([clock_arrival $flop $scene] - [dict get $::scan_head_means $scene]))}]
    }
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# Flops on one leaf net follow each other, so that a shift path shares its clock path up to the
# leaf and needs no hold buffer. Leaves keep the order of their flops' mean rank, so that the
# chain still runs through its band. Falling and rising runs stay apart and in place.
proc leaf_order {flops {head 0}} {
  set runs {}
  set run {}
  set edge ""
  foreach flop $flops {
    set falling [string match "SDFL*" [[$flop getMaster] getName]]
    if {$run ne {} && $falling != $edge} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
    set edge $falling
  }
  if {$run ne {}} { lappend runs $run }

  set ordered {}
  foreach run $runs {
    set ranks {}
    set rank 0
    foreach flop $run {
      dict lappend ranks [clock_net $flop] [incr rank]
    }
    set leaves [lmap {net list} $ranks {
      list [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}] $net
    }]
    set position {}
    if {$head && $ordered eq {} && [info exists ::scan_head_clock]} {
      dict set position [head_leaf $run] 0
    }
    # Where asked, a run that follows another starts on the leaf of its flop nearest the last
    # flop before it, so the hop between the runs stays short.
    if {$ordered ne {} && [info exists ::scan_join_nearest] && $::scan_join_nearest} {
      lassign [[lindex $ordered end] getLocation] x0 y0
      set best ""
      set best_distance 1e18
      foreach flop $run {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
          set best [clock_net $flop]
          set best_distance $distance
        }
      }
      dict set position $best 0
    }
    foreach item [lsort -real -index 0 $leaves] {
      if {![dict exists $position [lindex $item 1]]} { dict set position [lindex $item 1] [dict size $position] }
    }
    set keyed {}
    set rank 0
    foreach flop $run {
      lappend keyed [list [dict get $position [clock_net $flop]] [incr rank] $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }

  # A synchronizer's first stage feeds its second stage and nothing else, so the second follows
  # it on the chain too. Names are matched without the escapes that the database keeps.
  set plain [lmap flop $ordered { string map {\\ {}} [$flop getName] }]
  for {set i 0} {$i < [llength $ordered]} {incr i} {
    if {![regexp {^(.*\.stage\[)0(\].*)$} [lindex $plain $i] -> prefix suffix]} continue
    set second_name "${prefix}1$suffix"
    set j [lsearch -exact $plain $second_name]
    if {$j < 0 || $j == $i + 1} continue
    set second [lindex $ordered $j]
    set ordered [lreplace $ordered $j $j]
    set plain [lreplace $plain $j $j]
    if {$j < $i} { incr i -1 }
    set ordered [linsert $ordered [expr {$i + 1}] $second]
    set plain [linsert $plain [expr {$i + 1}] $second_name]
  }

  # no segment ends on a synchronizer flop
  set last [expr {[llength $ordered] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match {*.stage\[*} [lindex $plain $i]]} break
  }
  if {$i >= 0 && $i != $last} {
    set keep [lindex $ordered $i]
    set ordered [concat [lreplace $ordered $i $i] [list $keep]]
  }
  return $ordered
}

proc shared_leaves {flops} {
  set shared 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_net [lindex $flops $i]] eq [clock_net [lindex $flops [expr {$i - 1}]]]} { incr shared }
  }
  return $shared
}

# chains start at the scan_in ports, or at the nets in scan_chain_entries
if {[info exists scan_chain_entries]} {
  set entries $scan_chain_entries
} else {
  set entries {}
  for {set k 0} {[set scan_in [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
    lappend entries [$scan_in getNet]
  }
}

set loose {}
set links 0
set before 0
set after 0
set k 0
foreach entry $entries {
  set net $entry
  set steps 0
  while 1 {
    # one segment: the flops between two latches, or between the port and a latch
    set head $net
    set flops {}
    while {[lindex [set next [scan_next $net]] 0] eq "flop"} {
      set flop [lindex $next 1]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[incr steps] > 100000} { error "scan reorder: chain $k does not end" }
    }
    lassign $next kind tail
    if {$kind eq ""} { error "scan reorder: chain $k breaks after [$net getName]" }

    if {[llength $flops] > 1} {
      incr links [expr {[llength $flops] - 1}]
      incr before [shared_leaves $flops]
      set flops [leaf_order $flops [expr {$head eq $entry}]]
      incr after [shared_leaves $flops]
      set net $head
      foreach item [concat [lmap flop $flops { list flop $flop }] [list [list $kind $tail]]] {
        set input [chain_input {*}$item]
        if {[$input getNet] ne $net} {
          lappend loose [$input getNet]
          $input disconnect
          $input connect $net
        }
        if {[lindex $item 0] eq "flop"} { set net [[[lindex $item 1] findITerm QN] getNet] }
      }
    }

    if {$kind eq "port"} break
    set net [[$tail findITerm Q] getNet]
  }
  incr k
}
if {$k == 0} { error "scan reorder: no scan_in port" }
drop_unloaded $loose
puts "scan reorder: $k chains, $links shift paths, on one leaf before $before, after $after"
