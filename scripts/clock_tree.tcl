# Clock-tree skew, insertion and slew of a final layout, one mode and corner a session
# (LEVEL, MODE, CORNER, OUT; optional BUILD, SDC)

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_$mode.sdc"}]
set spef_corner [string tolower $corner]

set max_skew 60.0
set max_level_insertion 380.0
set max_pin_insertion 650.0

# inputs of each level
set channel_netlist $build/mtc_channel/views/mtc_channel.v
set channel_spef $build/mtc_channel/views/mtc_channel_$spef_corner.spef
set top_netlist $build/mtc_top/final/mtc_top.v
set top_spef $build/mtc_top/final/mtc_top_$spef_corner.spef
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}
switch $level {
  mtc_channel {
    set inputs [list $channel_netlist $channel_spef $sdc]
    set clocks {ch_clk ring_clk}
  }
  mtc_top {
    set inputs [list $channel_netlist $channel_spef $top_netlist $top_spef $sdc]
    set clocks {cap_clk ch_clk0 ch_clk1 ch_clk2 ch_clk3 ring_clk}
  }
  default {
    puts "CLOCK TREE FAIL $level $mode $corner: unknown level"
    exit 1
  }
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "CLOCK TREE FAIL $level $mode $corner: missing input $path"
    exit 1
  }
}

set skip_lef 1
source [file dirname [info script]]/../flow/common/kit.tcl
read_verilog $channel_netlist
if {$level eq "mtc_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_verilog $top_netlist
}
link_design $level

# Every clock-path slew limit that the SDC sets (set_max_transition on clocks, with
# -clock_path or without either path flag) passes through set_slew_limit_clk, so we note
# them on the way.
set slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clk rf path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    dict set ::slew_limits [get_name $clk] [sta::time_sta_ui $slew]
  }
  ::sta::set_slew_limit_clk_sdc $clk $rf $path_type $min_max $slew
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$level eq "mtc_top"} {
  read_spef $top_spef
  foreach inst $partitions {
    read_spef -path $inst $channel_spef
  }
} else {
  read_spef $channel_spef
}

# Skew and insertion are nominal figures, so the derates stay out of them.
unset_timing_derate
sta::find_timing 1

# latency of a pin on one edge: its arrival less the arrival at the clock's source
proc edge_latency {pin rf} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  set start [$path start_path]
  list [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]] [get_full_name [$start pin]] $path
}

# the partition instance that holds a pin, or the top
proc owner {name} {
  foreach inst $::partitions {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return top
}

set stream [open $::env(OUT) w]
set misses 0
foreach clock_name $clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "CLOCK TREE FAIL $level $mode $corner: no clock $clock_name in $sdc"
    exit 1
  }
  set source [get_full_name [lindex [get_property $clock sources] 0]]

  # Registers are flops and latches, and the SRAMs at the top, whose clock pins are the
  # clock pins of macros.
  set sinks [all_registers -clock $clock_name -clock_pins]
  if {$level eq "mtc_top"} {
    foreach sram [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x128"] {
      set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock_name} {
          lappend sinks $pin
        }
      }
    }
  }
  if {[llength $sinks] == 0} {
    puts "CLOCK TREE FAIL $level $mode $corner: $clock_name reaches no register"
    exit 1
  }

  # latencies on both edges, the tree's pins and where the tree enters a partition
  array unset group_low
  array unset group_high
  set tree_pins [dict create]
  set entries [dict create]
  foreach rf {rise fall} {
    set lowest($rf) {}
    set highest($rf) {}
  }
  set highest_pin {}
  set insertion 0.0
  foreach pin $sinks {
    set name [get_full_name $pin]
    # Case analysis can leave a pin with one edge only, as the lockup latches in shift mode.
    set edges 0
    foreach rf {rise fall} {
      set found [edge_latency $pin $rf]
      if {$found eq {} || [lindex $found 1] ne $source} {
        continue
      }
      incr edges
      lassign $found latency start path
      if {$lowest($rf) eq {} || $latency < $lowest($rf)} {
        set lowest($rf) $latency
      }
      if {$highest($rf) eq {} || $latency > $highest($rf)} {
        set highest($rf) $latency
      }
      set group [owner $name]
      if {![info exists group_low($group)] || $latency < $group_low($group)} {
        set group_low($group) $latency
      }
      if {![info exists group_high($group)] || $latency > $group_high($group)} {
        set group_high($group) $latency
      }
      if {$latency > $insertion} {
        set insertion $latency
        set highest_pin $name
      }
      if {$edges == 1} {
        # path pins run from the register back to the source
        set path_pins [$path pins]
        foreach tree_pin $path_pins {
          dict set tree_pins [get_full_name $tree_pin] $tree_pin
        }
        foreach tree_pin [lreverse $path_pins] {
          set tree_name [get_full_name $tree_pin]
          if {[owner $tree_name] ne "top"} {
            dict set entries $tree_name $tree_pin
            break
          }
        }
      }
    }
    if {$edges == 0} {
      puts "CLOCK TREE FAIL $level $mode $corner: no arrival of $clock_name from $source at $name"
      exit 1
    }
  }
  set skew 0.0
  foreach rf {rise fall} {
    if {$lowest($rf) ne {}} {
      set skew [expr {max($skew, $highest($rf) - $lowest($rf))}]
    }
  }

  # Within the level, the top's tree ends at its own registers and at the partitions' pins.
  if {$level eq "mtc_channel"} {
    set level_insertion $insertion
    set pin_insertion {}
  } else {
    set level_insertion 0.0
    foreach pin $sinks {
      if {[owner [get_full_name $pin]] eq "top"} {
        foreach rf {rise fall} {
          set found [edge_latency $pin $rf]
          if {$found ne {}} {
            set level_insertion [expr {max($level_insertion, [lindex $found 0])}]
          }
        }
      }
    }
    dict for {name pin} $entries {
      set edges 0
      foreach rf {rise fall} {
        set found [edge_latency $pin $rf]
        if {$found ne {}} {
          set level_insertion [expr {max($level_insertion, [lindex $found 0])}]
          incr edges
        }
      }
      if {$edges == 0} {
        puts "CLOCK TREE FAIL $level $mode $corner: no arrival of $clock_name at $name"
        exit 1
      }
    }
    set pin_insertion $insertion
  }

  # slew at every pin of the tree against the SDC's clock-path limit
  set worst_slew 0.0
  set worst_slew_pin {}
  set over 0
  set limit [expr {[dict exists $slew_limits $clock_name] ? [dict get $slew_limits $clock_name] : {}}]
  dict for {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "CLOCK TREE FAIL $level $mode $corner: no slew at $name"
      exit 1
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
    if {$limit ne {} && $slew > $limit} {
      incr over
      if {$over <= 20} {
        puts $stream [format "slew %s %s %.1f ps over %.1f ps" $clock_name $name $slew $limit]
      }
    }
  }

  # verdict of the domain
  set failed {}
  if {$skew > $max_skew} {
    lappend failed skew
  }
  if {$level_insertion > $max_level_insertion} {
    lappend failed insertion
  }
  if {$pin_insertion ne {} && $pin_insertion > $max_pin_insertion} {
    lappend failed pins
  }
  if {$over > 0} {
    lappend failed slew
  }
  set line [format "%-11s %-5s %-2s %-8s %6d registers  skew %5.1f  insertion %5.1f" \
    $level $mode $corner $clock_name [llength $sinks] $skew $level_insertion]
  if {$pin_insertion ne {}} {
    append line [format "  from pins %5.1f" $pin_insertion]
  }
  append line [format "  slew %5.1f" $worst_slew]
  if {$limit ne {}} {
    append line [format " (limit %.1f, %d over)" $limit $over]
  } else {
    append line " (no limit)"
  }
  if {$failed eq {}} {
    append line "  pass"
  } else {
    append line "  FAIL [join $failed {, }]"
    incr misses
  }
  puts $line
  puts $stream $line
  puts $stream "  latest register $highest_pin, largest slew at $worst_slew_pin, [dict size $tree_pins] tree pins"
  foreach group [lsort [array names group_low]] {
    set shown [expr {$group eq "top" ? $level : $group}]
    puts $stream [format "  registers in %-11s latency %5.1f to %5.1f" $shown $group_low($group) $group_high($group)]
  }
}
close $stream

if {$misses > 0} {
  puts "CLOCK TREE FAIL $level $mode $corner: $misses domains miss"
  exit 1
}
puts "CLOCK TREE PASS $level $mode $corner"
