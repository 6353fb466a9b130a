# Slack at every partition pin, timed against the partition's views and flat, one corner a session
# (SIDE view, flat or compare; CORNER, MODE, OUT; CHANNEL, TOP and CHANNEL_VIEWS name other folders).
# MATCHED=1 times both sides like for like in two respects. Clock reconvergence pessimism removal
# is off on both sides: with it on, a flat pin's slack takes the removal that belongs to the
# partition's own paths into the same endpoint, above the worst path through the pin. The
# ring_clk-to-fast crossing bound counts clock latency on both sides: a view's clock-to-output arc
# holds the partition's clock tree, which -ignore_clock_latency drops from the flat path only.
# The plain run is the specification's check.

set analysis $::env(SIDE)
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
set corner $::env(CORNER)
set out $::env(OUT)
set limit 10.0
set instances {u_ch0 u_ch1 u_ch2 u_ch3}

proc table_name {analysis} {
  global out mode corner
  return $out/${analysis}_${mode}_[string tolower $corner].txt
}

# pin, direction and slack columns; "-" where no path is timed
proc read_table {file} {
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4} { error "$file: unparsed line: $line" }
    lassign $line pin direction setup hold
    dict set rows $pin [list $direction $setup $hold]
  }
  close $stream
  if {![dict size $rows]} { error "$file has no pins" }
  return $rows
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return "-" }
  return [format %.1f $value]
}

if {$analysis eq "compare"} {
  set view [read_table [table_name view]]
  set flat [read_table [table_name flat]]
  set report [open $out/compare_${mode}_[string tolower $corner].txt w]
  set misses 0
  set rows {}
  foreach pin [lsort -unique [concat [dict keys $view] [dict keys $flat]]] {
    if {![dict exists $view $pin] || ![dict exists $flat $pin]} {
      puts $report "$pin: timed on one side only"
      incr misses
      continue
    }
    lassign [dict get $view $pin] direction view_setup view_hold
    lassign [dict get $flat $pin] - flat_setup flat_hold
    foreach check {setup hold} {
      set a [set view_$check]
      set b [set flat_$check]
      if {$a eq "-" && $b eq "-"} continue
      if {$a eq "-" || $b eq "-"} {
        puts $report "$pin $check: view $a, flat $b"
        incr misses
        continue
      }
      set gap [expr {$a - $b}]
      if {abs($gap) > $limit} { incr misses }
      lappend rows [list $pin $direction $check $a $b $gap]
    }
  }

  # the 20 worst boundary paths each way, by the worse of the two slacks
  foreach direction {input output} {
    foreach check {setup hold} {
      set chosen [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $rows $direction] $check]
      set chosen [lsort -real -index 6 [lmap row $chosen { linsert $row end [expr {min([lindex $row 3], [lindex $row 4])}] }]]
      puts $report ""
      puts $report "$check, [expr {$direction eq "input" ? "into" : "out of"}] the partitions, 20 worst (ps)"
      puts $report [format "%-32s %9s %9s %8s" pin view flat gap]
      foreach row [lrange $chosen 0 19] {
        lassign $row pin - - a b gap
        puts $report [format "%-32s %9.1f %9.1f %8.1f%s" $pin $a $b $gap [expr {abs($gap) > $limit ? "  over" : ""}]]
      }
    }
  }
  set worst 0.0
  foreach row $rows { set worst [expr {max($worst, abs([lindex $row 5]))}] }
  set summary [format "%s %s: %d pin checks compared, largest gap %.1f ps, %d over %.0f ps or timed on one side only" \
    $mode $corner [llength $rows] $worst $misses $limit]
  puts $report ""
  puts $report $summary
  close $report
  puts $summary
  if {$misses || ![llength $rows]} {
    puts "COMPARE FAIL"
    exit 1
  }
  puts "COMPARE PASS"
  exit 0
}

# design of one side
set skip_lef 1
source [file dirname [info script]]/../flow/common/kit.tcl
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set channel_dir build/mtc_channel/views
if {[info exists ::env(CHANNEL)]} { set channel_dir $::env(CHANNEL) }
set views build/mtc_channel/views
if {[info exists ::env(CHANNEL_VIEWS)]} { set views $::env(CHANNEL_VIEWS) }
set top_dir build/mtc_top/final
if {[info exists ::env(TOP)]} { set top_dir $::env(TOP) }
set spef_corner [string tolower $corner]

if {$analysis eq "view"} {
  read_liberty $views/mtc_channel_$spef_corner.lib
} else {
  read_verilog $channel_dir/mtc_channel.v
}
read_verilog $top_dir/mtc_top.v
link_design mtc_top

set ::clock_tree_built 1
set sdc constraints/mtc_top_$mode.sdc
if {[info exists ::env(MATCHED)] && $::env(MATCHED)} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set bound {set_max_delay 1428 -ignore_clock_latency -from $ring -to $fast}
  if {[llength [lsearch -all -exact [split $text "\n"] $bound]] != 1} {
    error "$sdc: the ring_clk-to-fast crossing bound is not written once as expected"
  }
  set sdc $out/mtc_top_${mode}_matched.sdc
  set stream [open $sdc w]
  puts -nonewline $stream [string map [list $bound {set_max_delay 1428 -from $ring -to $fast}] $text]
  close $stream
  set sta_crpr_enabled 0
}
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $top_dir/mtc_top_$spef_corner.spef
if {$analysis eq "flat"} {
  foreach inst $instances {
    read_spef -path $inst $channel_dir/mtc_channel_$spef_corner.spef
  }
  # the partition's scan inputs, held in func as its own constraints hold them
  if {$mode eq "func"} {
    foreach inst $instances {
      foreach net [get_nets $inst/scan_in*] {
        set_case_analysis 0 [get_pins -of_objects $net -filter "direction == input"]
      }
    }
  }
}

# Slack at each signal pin of the partitions. Flat, the pin is the first cell inside for an
# input and the driving cell inside for an output, which are the port buffers.
# The reset pins are left out: their bounds are asynchronous exceptions, which the view and
# the flat design reach by different endpoints.
set stream [open [table_name $analysis] w]
foreach inst $instances {
  foreach port [get_pins $inst/*] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[string match *clk $name] || [string match *rst_n $name]} continue
    if {$direction ni {input output}} continue
    if {$analysis eq "view"} {
      set pins [list $port]
    } else {
      set inner [expr {$direction eq "input" ? "input" : "output"}]
      set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == $inner"]
      set pins [lsearch -all -inline -glob [lmap pin $pins { get_full_name $pin }] $inst/*]
      if {![llength $pins]} { error "no cell inside $name" }
      set pins [get_pins $pins]
    }
    set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
    puts $stream [list $name $direction [slack_text $setup] [slack_text $hold]]
  }
}
close $stream
puts "wrote [table_name $analysis]"
