# Slack by scene and clock figures, for the stage reports

# instances whose name, read without escapes, matches the glob (brackets taken as they are)
proc members {block pattern} {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# worst setup and hold slack and setup TNS of every scene, in ps
proc report_slack_table {file} {
    set stream [open $file w]
    puts $stream [format "%-10s %10s %12s %10s %12s" scene setup setup_tns hold hold_tns]
    foreach scene [sta::scenes] {
        set row [list [$scene name]]
        foreach side {max min} {
            lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $stream [format "%-10s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
    close $stream
    puts [read [set stream [open $file]]][close $stream]
}

# latency and skew of every clock, macros' inner trees included
proc report_clock_figures {file} {
    report_clock_latency -include_internal_latency -digits 1 > $file
    report_clock_skew -include_internal_latency -digits 1 >> $file
    report_clock_skew -hold -include_internal_latency -digits 1 >> $file
    puts [read [set stream [open $file]]][close $stream]
}

# mean clock arrival at a pin in a scene, midway between early and late; {} when untimed
proc pin_arrival {pin scene} {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $object }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    expr {($early + $late) / 2}
}

# the same for the clock's falling edge, counted from the clock's rise as the timer reports it
proc pin_fall_arrival {pin scene} {
    set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $object }
    if {![regexp {v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    expr {($early + $late) / 2}
}

# insertion of a partition clock pin inside the view of a corner, midway between its shortest
# and longest clock tree path at the lowest input slew
proc view_insertion {lib_file pin} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { set start [string first "pin ($pin)" $text] }
    if {$start < 0} { error "no pin $pin in $lib_file" }
    set end [string first "\n    pin" $text [expr {$start + 10}]]
    set body [string range $text $start $end]
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
        if {![regexp $pattern $body -> value]} {
            error "no ${side}_clock_tree_path for $pin in $lib_file"
        }
        set $side $value
    }
    expr {($min + $max) / 2}
}

# cap_clk at the top's registers that talk to each partition, against that partition's own
# insertion of ch_clkN (the top's feed plus the tree inside the view), by functional scene
proc report_clock_balance {file block {partitions {0 1 2 3}}} {
    set stream [open $file w]
    puts $stream [format "%-8s %-6s %10s %10s %8s" scene part cap_clk ch_clk gap]
    set worst 0
    foreach corner {SS TT FF} {
        set scene func_$corner
        set lib $::env(CHANNEL_VIEWS)/mtc_channel_[string tolower $corner].lib
        set inside [view_insertion $lib ch_clk]
        foreach n $partitions {
            set times {}
            set count 0
            foreach inst [members $block "g_ingress\[$n\].u_ingress.*"] {
                if {![string match SDF* [[$inst getMaster] getName]] || [incr count] % 8} continue
                set at [pin_arrival "[$inst getName]/CLK" $scene]
                if {$at ne {}} { lappend times $at }
            }
            set pin [pin_arrival u_ch$n/ch_clk $scene]
            set port [pin_arrival ch_clk$n $scene]
            if {![llength $times] || $pin eq {} || $port eq {}} {
                error "no clock arrival for partition $n in $scene"
            }
            set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set part [expr {$pin - $port + $inside}]
            set gap [expr {$top - $part}]
            if {$corner eq "SS" && abs($gap) > abs($worst)} { set worst $gap }
            puts $stream [format "%-8s u_ch%-2s %10.1f %10.1f %8.1f" $scene $n $top $part $gap]
        }
    }
    close $stream
    puts [read [set stream [open $file]]][close $stream]
    return $worst
}
