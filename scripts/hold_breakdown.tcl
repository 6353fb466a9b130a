# Hold buffers of the top's final layout by clock, endpoint, stage and chain
# (STEP paths: MODE, CORNER, OUT, one scene a session in sta; STEP table: TABLES, OUT in tclsh)

proc fail {message} {
  puts "HOLD BREAKDOWN FAIL $::step: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  fail "$name is not set"
}

set step ""
set step [setting STEP]
set build [setting BUILD build]
set top_dir $build/mtc_top/final
set channel_dir [setting CHANNEL_VIEWS $build/mtc_channel/views]
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}

# the hold repair's instance names, as scripts/check_shares.py counts them
set hold_pattern {(^|[./])hold[0-9]+$}

# fields of one chain in a scene's table
set fields {root members cells hold_slack setup_slack slack startpoint endpoint group \
  launch_clock capture_clock launch_arrival capture_arrival margin required arrival \
  chain_delay on_path}

proc check_files {paths} {
  foreach path $paths {
    if {![file isfile $path]} { fail "missing input $path" }
  }
}

if {$step eq "paths"} {
  set mode [setting MODE]
  set corner [setting CORNER]
  set out [setting OUT]
  set spef_corner [string tolower $corner]
  set sdc constraints/mtc_top_$mode.sdc
  check_files [list $channel_dir/mtc_channel.v $top_dir/mtc_top.v $sdc \
    $top_dir/mtc_top_$spef_corner.spef $channel_dir/mtc_channel_$spef_corner.spef]

  # flat design, as flat timing reads it
  set skip_lef 1
  source [file dirname [info script]]/../flow/common/kit.tcl
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_verilog $channel_dir/mtc_channel.v
  read_verilog $top_dir/mtc_top.v
  link_design mtc_top

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # The flow repairs hold with scan_en free in both modes, so we time it free as well. Held
  # high, it would hide the functional paths that the shift scenes repaired.
  unset_case_analysis [get_ports scan_en]
  read_spef $top_dir/mtc_top_$spef_corner.spef
  foreach inst $partitions {
    read_spef -path $inst $channel_dir/mtc_channel_$spef_corner.spef
  }
  if {$mode eq "func"} {
    foreach inst $partitions {
      foreach net [get_nets $inst/scan_in*] {
        set_case_analysis 0 [get_pins -of_objects $net -filter "direction == input"]
      }
    }
  }
  sta::find_timing 1

  # hold buffers and their chains
  set buffers [dict create]
  foreach cell [get_cells -quiet *hold*] {
    set name [get_full_name $cell]
    if {[regexp $hold_pattern $name]} {
      dict set buffers $name $cell
    }
  }
  if {![dict size $buffers]} { fail "no hold buffers in $top_dir/mtc_top.v" }
  set parent [dict create]
  set children [dict create]
  dict for {name cell} $buffers {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      fail "$name is no buffer with one input and one output"
    }
    dict set parent $name {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"] {
      set owner [get_full_name [$driver instance]]
      if {[dict exists $buffers $owner]} {
        dict set parent $name $owner
        dict lappend children $owner $name
      }
    }
  }

  # endpoints: registers, latches and SRAMs
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach cell [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
    dict set registers [get_full_name $cell] 1
  }

  proc hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return {} }
    return $slack
  }

  proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return - }
    return [format %.1f $slack]
  }

  # Pin slack is the worst over the paths through the pin, so following the loads of least
  # slack reaches the endpoint of the worst hold path.
  proc worst_endpoint {pin} {
    for {set depth 0} {$depth < 500} {incr depth} {
      set best {}
      set best_slack {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {![$load is_load] || [$load is_hierarchical]} continue
        set slack [hold_slack $load]
        if {$slack ne {} && ($best eq {} || $slack < $best_slack)} {
          set best $load
          set best_slack $slack
        }
      }
      $iterator finish
      if {$best eq {}} { return {} }
      if {[$best is_top_level_port] || [dict exists $::registers [get_full_name [$best instance]]]} {
        return $best
      }
      set pin {}
      set pin_slack {}
      foreach output [get_pins -of_objects [$best instance] -filter "direction == output"] {
        set slack [hold_slack $output]
        if {$slack ne {} && ($pin eq {} || $slack < $pin_slack)} {
          set pin $output
          set pin_slack $slack
        }
      }
      if {$pin eq {}} { return $best }
    }
    return {}
  }

  # first register, SRAM or port behind a pin, for a chain without a hold path
  proc first_endpoint {pin} {
    for {set depth 0} {$depth < 500} {incr depth} {
      set next {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {![$load is_load] || [$load is_hierarchical]} continue
        if {[$load is_top_level_port] || [dict exists $::registers [get_full_name [$load instance]]]} {
          $iterator finish
          return $load
        }
        if {$next eq {}} { set next $load }
      }
      $iterator finish
      if {$next eq {}} { return {} }
      set pin [lindex [get_pins -of_objects [$next instance] -filter "direction == output"] 0]
      if {$pin eq {}} { return {} }
    }
    return {}
  }

  proc endpoint_group {pin} {
    if {[$pin is_top_level_port]} { return "output port" }
    set cell [$pin instance]
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {[get_property $pin lib_pin_name] eq "SI"} { return "scan input (SI)" }
    if {[string match DLL* $ref] || [string match DHL* $ref] || [regexp {(^|[./])lockup} $name]} {
      return "lockup latch"
    }
    if {[regexp {_sync\.stage\[0\]} $name]} { return "synchronizer first stage" }
    if {[string match fakeram* $ref]} { return "SRAM pin" }
    if {[regexp {^(u_ch[0-3])/} $name - partition]} { return "$partition input" }
    if {[regexp {^((?:[^.]*\.)*?u_[^.]*)\.} $name - unit]} { return $unit }
    return "top, no unit"
  }

  # Latest clock arrival at the launching register that is not after the data leaves it. A
  # clock pin sees both edges, and the other edge is half a period away.
  proc launch_arrival {path_pins start_pin start_arrival} {
    set index [lsearch -exact [lmap pin $path_pins { get_full_name $pin }] [get_full_name $start_pin]]
    if {$index < 0 || $index + 1 >= [llength $path_pins]} { return - }
    set clock_pin [lindex $path_pins $index+1]
    if {[$clock_pin instance] ne [$start_pin instance]} { return - }
    set best -
    foreach property {arrival_min_rise arrival_min_fall} {
      set at [get_property $clock_pin $property]
      if {[string is double -strict $at] && $at <= $start_arrival && ($best eq "-" || $at > $best)} {
        set best $at
      }
    }
    return $best
  }

  proc ui {seconds} { format %.1f [sta::time_sta_ui $seconds] }

  # An unclocked start or end comes back as an empty or null object.
  proc object_name {object} {
    if {$object eq {} || $object eq "NULL"} { return - }
    get_name $object
  }

  # worst hold path through each chain
  set stream [open $out w]
  fconfigure $stream -buffering line
  puts $stream [list scene $mode $corner]
  set chains 0
  set untimed 0
  set searched 0
  dict for {root upper} $parent {
    if {$upper ne {}} continue
    incr chains
    set members {}
    set todo [list $root]
    while {[llength $todo]} {
      set todo [lassign $todo name]
      lappend members $name
      if {[dict exists $children $name]} { lappend todo {*}[dict get $children $name] }
    }
    set cells [lmap name $members { get_property [dict get $buffers $name] ref_name }]
    set member_pins [dict create]
    foreach name $members {
      foreach pin [get_pins -of_objects [dict get $buffers $name]] {
        dict set member_pins [get_full_name $pin] 1
      }
    }
    set root_cell [dict get $buffers $root]
    set root_input [get_pins -of_objects $root_cell -filter "direction == input"]
    set root_name [get_full_name $root_input]
    set row [dict create root $root members $members cells $cells setup_slack [setup_slack $root_input]]
    foreach field [lrange $::fields 3 end] {
      if {![dict exists $row $field]} { dict set row $field - }
    }

    set chain_slack [hold_slack $root_input]
    set found {}
    if {$chain_slack ne {}} {
      dict set row hold_slack [format %.1f $chain_slack]
      set end [worst_endpoint [get_pins -of_objects $root_cell -filter "direction == output"]]
      set candidates {}
      if {$end ne {}} {
        set candidates [find_timing_paths -path_delay min -to $end -endpoint_path_count 20 \
          -group_path_count 20]
      }
      # Another path to the same endpoint can be worse than this chain's, so the search
      # through the chain's first pin covers that case.
      foreach pass {endpoint through} {
        foreach candidate $candidates {
          foreach point [get_property $candidate points] {
            if {[get_full_name [get_property $point pin]] eq $root_name} {
              set found $candidate
              break
            }
          }
          if {$found ne {}} break
        }
        if {$found ne {} || $pass eq "through"} break
        incr searched
        set candidates [find_timing_paths -path_delay min -through $root_input]
      }
    }

    if {$found eq {}} {
      incr untimed
      set end [first_endpoint [get_pins -of_objects $root_cell -filter "direction == output"]]
      if {$end ne {}} {
        dict set row endpoint [get_full_name $end]
        dict set row group [endpoint_group $end]
      }
    } else {
      set points [get_property $found points]
      set first {}
      set last {}
      set on_path 0
      foreach point $points {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $member_pins $name]} {
          if {$first eq {}} { set first [get_property $point arrival] }
          set last [get_property $point arrival]
          if {[get_property [get_property $point pin] direction] eq "output"} { incr on_path }
        }
      }
      # Arrival queries can free the path ends, so everything is taken from the path first.
      set start_pin [get_property $found startpoint]
      set start_arrival [get_property [lindex $points 0] arrival]
      set end_pin [get_property $found endpoint]
      set path_pins [[$found path] pins]
      dict set row slack [format %.1f [get_property $found slack]]
      dict set row launch_clock [object_name [get_property $found startpoint_clock]]
      dict set row capture_clock [object_name [get_property $found endpoint_clock]]
      set edge [$found target_clk_edge]
      if {$edge ne {} && $edge ne "NULL"} {
        dict set row capture_arrival [ui [expr {[$found target_clk_delay] + [$edge time]}]]
      }
      dict set row margin [ui [$found margin]]
      dict set row required [ui [$found data_required_time]]
      dict set row arrival [ui [$found data_arrival_time]]
      dict set row chain_delay [format %.1f [expr {$last - $first}]]
      dict set row startpoint [get_full_name $start_pin]
      dict set row endpoint [get_full_name $end_pin]
      dict set row group [endpoint_group $end_pin]
      set launch [launch_arrival $path_pins $start_pin $start_arrival]
      dict set row launch_arrival [expr {$launch eq "-" ? "-" : [format %.1f $launch]}]
      dict set row on_path $on_path
    }
    puts $stream [lmap field $::fields { dict get $row $field }]
  }
  close $stream
  puts "hold buffers [dict size $buffers], chains $chains, untimed $untimed, searched through $searched"
  puts "HOLD PATHS DONE $mode $corner"
  exit 0
}

if {$step ne "table"} { fail "STEP is paths or table" }

# Table step: the scenes' tables, the stage databases and the share against the cell area

set out [setting OUT]
set tables [setting TABLES]
set command [setting COMMAND "tclsh scripts/hold_breakdown.tcl"]
set final_def $top_dir/mtc_top.def

# stage databases in flow order, as STAGE=FILE. A file that is no DEF lists a stage's hold
# buffers, a name and a cell a line.
set stage_files [setting STAGES [join [lmap stage {place cts route eco final} {
  string cat $stage = $build/mtc_top/$stage/mtc_top.def
}]]]
set stages {}
foreach item $stage_files {
  if {![regexp {^([a-z]+)=(.+)$} $item - stage path]} { fail "STAGES item $item is no STAGE=FILE" }
  lappend stages $stage
  set stage_path($stage) $path
}
set channel_lef $channel_dir/mtc_channel.lef
set kit_lef_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
set kit_lefs [lmap vt {R L SL} { string cat $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
check_files [concat $tables $final_def $channel_lef $kit_lefs [lmap stage $stages { set stage_path($stage) }]]

proc is_number {value} { string is double -strict $value }

# scene tables
set scenes {}
set rows [dict create]
foreach table $tables {
  set stream [open $table]
  set header [gets $stream]
  if {[llength $header] != 3 || [lindex $header 0] ne "scene"} {
    fail "$table: no scene line at the top"
  }
  set scene [join [lrange $header 1 2] _]
  lappend scenes $scene
  while {[gets $stream line] >= 0} {
    if {[catch {llength $line} count] || $count != [llength $fields]} {
      fail "$table: unparsed line: [string range $line 0 80]"
    }
    set row [dict create]
    foreach field $fields value $line { dict set row $field $value }
    foreach field {hold_slack setup_slack slack launch_arrival capture_arrival margin required arrival chain_delay} {
      set value [dict get $row $field]
      if {$value ne "-" && ![is_number $value]} { fail "$table: $field $value of [dict get $row root]" }
    }
    if {[llength [dict get $row members]] != [llength [dict get $row cells]]} {
      fail "$table: members and cells of [dict get $row root] differ in number"
    }
    dict set rows $scene [dict get $row root] $row
  }
  close $stream
  if {![dict exists $rows $scene]} { fail "$table has no chains" }
}
if {[llength [lsort -unique $scenes]] != [llength $scenes]} { fail "a scene is given twice" }

# chains and buffers, the same in every scene
set first [lindex $scenes 0]
set chains [lsort [dict keys [dict get $rows $first]]]
set cell_of [dict create]
set chain_of [dict create]
foreach root $chains {
  set row [dict get $rows $first $root]
  foreach name [dict get $row members] cell [dict get $row cells] {
    dict set cell_of $name $cell
    dict set chain_of $name $root
  }
}
foreach scene [lrange $scenes 1 end] {
  if {[lsort [dict keys [dict get $rows $scene]]] ne $chains} { fail "$scene has other chains than $first" }
  foreach root $chains {
    if {[dict get $rows $scene $root members] ne [dict get $rows $first $root members]} {
      fail "chain $root differs between $first and $scene"
    }
  }
}

# hold buffers of each stage's database, by the same name rule
proc def_buffers {path} {
  set stream [open $path]
  set inside 0
  set declared -1
  set text {}
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line - declared]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} { break }
    append text $line " "
  }
  close $stream
  if {$declared < 0} { fail "$path: no COMPONENTS section" }
  set found [dict create]
  set count 0
  foreach statement [split $text ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {![llength $words]} continue
    if {[lindex $words 0] ne "-" || [llength $words] < 3} {
      fail "$path: unparsed component [lrange $words 0 5]"
    }
    incr count
    set name [string map {\\ {}} [lindex $words 1]]
    if {[regexp $::hold_pattern $name]} { dict set found $name [lindex $words 2] }
  }
  if {$count != $declared} { fail "$path: $count components, $declared declared" }
  return $found
}

proc listed_buffers {path} {
  set found [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2 || ![regexp $::hold_pattern [lindex $line 0]]} {
      close $stream
      fail "$path: unparsed line: [string range $line 0 80]"
    }
    dict set found {*}$line
  }
  close $stream
  return $found
}
set stage_of [dict create]
set stage_cell [dict create]
set gone 0
foreach stage $stages {
  set path $stage_path($stage)
  if {[file extension $path] eq ".def"} {
    set found [def_buffers $path]
  } else {
    set found [listed_buffers $path]
  }
  dict for {name cell} $found {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
      dict set stage_cell $name $cell
    }
  }
  set stage_count($stage) [dict size $found]
}
set final_buffers $found
if {$stage_path([lindex $stages end]) ne $final_def} { set final_buffers [def_buffers $final_def] }
set new_stages {}
dict for {name stage} $stage_of {
  if {![dict exists $cell_of $name]} {
    incr gone
  } elseif {$stage ni $new_stages} {
    lappend new_stages $stage
  }
}
set new_stages [lmap stage $stages { expr {$stage in $new_stages ? $stage : [continue]} }]
if {[lsort [dict keys $final_buffers]] ne [lsort [dict keys $cell_of]]} {
  fail "the hold buffers of $final_def and of the netlist differ"
}
dict for {name cell} $final_buffers {
  if {[dict get $cell_of $name] ne $cell} { fail "$name is $cell in $final_def and [dict get $cell_of $name] in the netlist" }
}

# cell area and hold-buffer count of scripts/check_shares.py
set shares_command [list python3 [file dirname [info script]]/check_shares.py --def $final_def --lef $channel_lef]
if {[catch {exec {*}$shares_command 2>@1} shares]} {
  if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
    fail "check_shares.py: [lindex [split $shares \n] 0]"
  }
}
if {![regexp -line {^(\d+) logic instances, cell area ([0-9.]+) um2$} $shares - - cell_area] \
    || ![regexp -line {^hold buffers: (\d+), ([0-9.]+) um2} $shares - shares_count shares_area]} {
  fail "check_shares.py printed no cell area or hold-buffer line"
}
if {$shares_count != [dict size $cell_of]} {
  fail "[dict size $cell_of] hold buffers here, $shares_count in check_shares.py"
}

# cell sizes from the kit's LEFs
set area_of [dict create]
foreach path $kit_lefs {
  set stream [open $path]
  set macro {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line - macro]} continue
    if {$macro ne {} && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line - width height]} {
      dict set area_of $macro [expr {$width * $height}]
      set macro {}
    }
  }
  close $stream
}
set total_area 0.0
dict for {name cell} $cell_of {
  if {![dict exists $area_of $cell]} { fail "no SIZE of $cell in the kit's LEFs" }
  set total_area [expr {$total_area + [dict get $area_of $cell]}]
}
if {abs($total_area - $shares_area) > 0.01} {
  fail [format "hold buffer area %.2f here, %.2f in check_shares.py" $total_area $shares_area]
}

# Each chain is charged to its binding scene, the one of least hold slack through it. Its
# setup slack is the least of all scenes.
set chain_rows [dict create]
foreach root $chains {
  set binding {}
  set setup {}
  foreach scene $scenes {
    set row [dict get $rows $scene $root]
    set slack [dict get $row slack]
    if {[is_number $slack] && ($binding eq {} || $slack < [dict get $rows $binding $root slack])} {
      set binding $scene
    }
    set value [dict get $row setup_slack]
    if {[is_number $value] && ($setup eq {} || $value < $setup)} { set setup $value }
  }
  if {$binding eq {}} {
    set row [dict get $rows $first $root]
    dict set row scene "no hold path"
    dict set row group [expr {[dict get $row group] eq "-" ? "no hold path" : "no hold path, [dict get $row group]"}]
    dict set row pair "no hold path"
  } else {
    set row [dict get $rows $binding $root]
    dict set row scene $binding
    dict set row pair "[lindex [split $binding _] 0] [dict get $row launch_clock] -> [dict get $row capture_clock]"
  }
  dict set row worst_setup [expr {$setup eq {} ? "-" : $setup}]
  set area 0.0
  set by_stage [dict create]
  foreach name [dict get $row members] cell [dict get $row cells] {
    set area [expr {$area + [dict get $area_of $cell]}]
    dict incr by_stage [dict get $stage_of $name]
  }
  dict set row area $area
  dict set row by_stage $by_stage
  foreach field {slack chain_delay launch_arrival capture_arrival required margin} {
    set $field [dict get $row $field]
  }
  dict set row without [expr {[is_number $slack] && [is_number $chain_delay] ? $slack - $chain_delay : "-"}]
  dict set row skew [expr {[is_number $launch_arrival] && [is_number $capture_arrival] ? $capture_arrival - $launch_arrival : "-"}]
  dict set row clock_margin [expr {[is_number $capture_arrival] && [is_number $required] ? $required - $margin - $capture_arrival : "-"}]
  dict set chain_rows $root $row
}

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not -exact $values -]]
  if {![llength $values]} { return - }
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} { return [lindex $values $middle] }
  expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc least {values} {
  set values [lsearch -all -inline -not -exact $values -]
  if {![llength $values]} { return - }
  tcl::mathfunc::min {*}$values
}

proc number {value {digits 1}} {
  if {$value eq "-"} { return - }
  format %.${digits}f $value
}

proc share {area} { format %.2f%% [expr {100.0 * $area / $::cell_area}] }

# chains by a key of the chain's row, largest area first
proc by_key {key} {
  set groups [dict create]
  dict for {root row} $::chain_rows { dict lappend groups [dict get $row $key] $root }
  set ranked [lmap {name roots} $groups {
    list $name [tcl::mathop::+ 0.0 {*}[lmap root $roots { dict get $::chain_rows $root area }]] $roots
  }]
  lsort -real -decreasing -index 1 [lsort -index 0 $ranked]
}

# counts, area, stage of insertion and cell of each group
proc count_rows {stream title key} {
  set cell_names [lsort -unique [dict values $::cell_of]]
  set names [lmap cell $cell_names { lindex [split $cell _] 0 }]
  set columns [concat $::new_stages $names]
  puts $stream "\n$title"
  puts $stream [format "%-40s %6s %7s %8s %6s[string repeat { %6s} [llength $columns]]" {} chains buffers \
    "um2" share {*}$columns]
  foreach item [by_key $key] {
    lassign $item name area roots
    set buffers 0
    set counts [dict create]
    foreach column [concat $::new_stages $cell_names] { dict set counts $column 0 }
    foreach root $roots {
      set row [dict get $::chain_rows $root]
      incr buffers [llength [dict get $row members]]
      dict for {stage count} [dict get $row by_stage] { dict incr counts $stage $count }
      foreach cell [dict get $row cells] { dict incr counts $cell }
    }
    puts $stream [format "%-40s %6d %7d %8.2f %6s[string repeat { %6d} [llength $columns]]" $name \
      [llength $roots] $buffers $area [share $area] {*}[dict values $counts]]
  }
}

proc slack_rows {stream title key} {
  puts $stream "\n$title, medians over the chains (ps)"
  puts $stream [format "%-40s %6s %6s %7s %7s %7s %7s %7s %7s" {} length delay slack without skew clocks setup "worst"]
  foreach item [by_key $key] {
    lassign $item name area roots
    set column [dict create]
    foreach root $roots {
      set row [dict get $::chain_rows $root]
      dict lappend column length [llength [dict get $row members]]
      foreach field {chain_delay slack without skew clock_margin worst_setup} {
        dict lappend column $field [dict get $row $field]
      }
    }
    puts $stream [format "%-40s %6s %6s %7s %7s %7s %7s %7s %7s" $name \
      [number [median [dict get $column length]]] [number [median [dict get $column chain_delay]]] \
      [number [median [dict get $column slack]]] [number [median [dict get $column without]]] \
      [number [median [dict get $column skew]]] [number [median [dict get $column clock_margin]]] \
      [number [median [dict get $column worst_setup]]] [number [least [dict get $column worst_setup]]]]
  }
}

# report
set stream [open $out w]
set written [clock format [file mtime $final_def] -format {%Y-%m-%d %H:%M:%S}]
set digest [lindex [exec sha256sum $final_def] 0]
puts $stream "hold buffers of $final_def (written $written, sha256 [string range $digest 0 15]), made by: $command"
set commit unknown
catch {set commit [exec git rev-parse HEAD]}
puts $stream "commit $commit"
puts $stream "scenes [join $scenes {, }], timed flat: the top's final netlist and the partition's routed netlist"
puts $stream "in u_ch0 to u_ch3, each with its SPEF, and scan_en free as in the flow's repair"
puts $stream ""
puts $stream [format "%d hold buffers in %d chains, %.2f um2, %s of the cell area (%.1f um2). check_shares.py counts %d." \
  [dict size $cell_of] [llength $chains] $total_area [share $total_area] $cell_area $shares_count]
puts $stream "A chain is a run of hold buffers in series. It counts in its binding scene, the scene of least hold slack"
puts $stream "through it, and its group is that of the worst hold path there."

puts $stream "\nstage of insertion (the first stage database that holds the buffer)"
foreach stage $stages { puts $stream "  $stage: $stage_path($stage)" }
puts $stream [format "%-8s %8s %8s %8s %7s" stage database new "um2" share]
foreach stage $stages {
  set new 0
  set area 0.0
  dict for {name first_stage} $stage_of {
    if {$first_stage eq $stage && [dict exists $cell_of $name]} {
      incr new
      set area [expr {$area + [dict get $area_of [dict get $cell_of $name]]}]
    }
  }
  puts $stream [format "%-8s %8d %8d %8.2f %7s" $stage $stage_count($stage) $new $area [share $area]]
}
set resized 0
dict for {name cell} $cell_of {
  if {[dict get $stage_cell $name] ne $cell} { incr resized }
}
set mixed 0
dict for {root row} $chain_rows {
  if {[dict size [dict get $row by_stage]] > 1} { incr mixed }
}
puts $stream "$resized buffers changed cell after their stage, $gone were removed later, and $mixed chains have buffers"
puts $stream "of more than one stage."

puts $stream "\nbinding scene"
puts $stream [format "%-14s %6s %7s %8s %6s" {} chains buffers "um2" share]
foreach item [by_key scene] {
  lassign $item name area roots
  set buffers [tcl::mathop::+ 0 {*}[lmap root $roots { llength [dict get $chain_rows $root members] }]]
  puts $stream [format "%-14s %6d %7d %8.2f %6s" $name [llength $roots] $buffers $area [share $area]]
}

puts $stream "\nbuffers by endpoint group and binding scene"
set columns [concat $scenes [list "no hold path"]]
puts $stream [format "%-40s[string repeat { %12s} [llength $columns]]" {} {*}$columns]
foreach item [by_key group] {
  lassign $item name area roots
  set counts [dict create]
  foreach column $columns { dict set counts $column 0 }
  foreach root $roots {
    set row [dict get $chain_rows $root]
    dict incr counts [dict get $row scene] [llength [dict get $row members]]
  }
  puts $stream [format "%-40s[string repeat { %12d} [llength $columns]]" $name {*}[dict values $counts]]
}

count_rows $stream "by mode, launch and capture clock" pair
count_rows $stream "by endpoint group" group
slack_rows $stream "by mode, launch and capture clock" pair
slack_rows $stream "by endpoint group" group
puts $stream ""
puts $stream "length: buffers in the chain. delay: the chain's delay on the worst hold path. slack: hold slack in the"
puts $stream "binding scene, and without: that slack less the chain's delay. skew: capture less launch clock arrival."
puts $stream "clocks: uncertainty less reconvergence pessimism, or the output delay's share at a port. setup: setup"
puts $stream "slack through the chain, least over the scenes, and worst: the least of the group."

puts $stream "\nchain length"
puts $stream [format "%-8s %6s %7s" buffers chains buffers]
set lengths [dict create]
dict for {root row} $chain_rows { dict incr lengths [llength [dict get $row members]] }
foreach length [lsort -integer [dict keys $lengths]] {
  set chain_count [dict get $lengths $length]
  puts $stream [format "%-8d %6d %7d" $length $chain_count [expr {$length * $chain_count}]]
}

# examples of the three largest groups: the longest chain and the median one
puts $stream "\nexamples of the three largest endpoint groups (ps)"
foreach item [lrange [by_key group] 0 2] {
  lassign $item name area roots
  set ranked [lsort -integer -decreasing -index 1 [lmap root $roots {
    list $root [llength [dict get $chain_rows $root members]]
  }]]
  puts $stream "$name"
  foreach pick [lsort -unique [list 0 [expr {[llength $ranked] / 2}]]] {
    set row [dict get $chain_rows [lindex $ranked $pick 0]]
    puts $stream "  [dict get $row scene] [dict get $row launch_clock] -> [dict get $row capture_clock],\
      [llength [dict get $row members]] buffers ([join [lsort -unique [dict get $row cells]] {, }])"
    puts $stream "    from [dict get $row startpoint] (clock at [dict get $row launch_arrival])"
    puts $stream "    to [dict get $row endpoint] (clock at [dict get $row capture_arrival])"
    puts $stream "    hold slack [dict get $row slack], chain delay [dict get $row chain_delay],\
      without the chain [number [dict get $row without]], setup slack [dict get $row worst_setup]"
  }
}
close $stream
puts "HOLD BREAKDOWN DONE $out"
