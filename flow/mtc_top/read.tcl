# Libraries and design of mtc_top, from the netlist or from an earlier stage's database

set_thread_count $::env(NUM_THREADS)
if {![info exists corner]} {
    set corner SS
}
set skip_lef [info exists design_db]
source [file dirname [info script]]/../common/kit.tcl

proc top_libs {corner} {
    global platform
    concat [kit_libs $corner] [list $platform/lib/NLDM/fakeram_256x128.lib \
        $::env(CHANNEL_VIEWS)/mtc_channel_[string tolower $corner].lib]
}

# With all_scenes set, both modes are timed at every corner: func_SS to shift_FF.
set scene_corners [list $corner]
if {[info exists all_scenes]} {
    set scene_corners {SS TT FF}
}
foreach scene_corner $scene_corners {
    foreach lib [top_libs $scene_corner] {
        if {$scene_corner ne $corner || ![string match *asap7sc7p5t_* $lib]} {
            read_liberty $lib
        }
    }
}

if {[info exists design_db]} {
    read_db $design_db
} else {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $::env(CHANNEL_VIEWS)/mtc_channel.lef
    read_verilog $::env(NETLIST)
    link_design mtc_top
}
set block [ord::get_db_block]

if {[info exists all_scenes]} {
    foreach mode {func shift} {
        set_mode $mode
        foreach scene_corner $scene_corners {
            define_scene ${mode}_$scene_corner -mode $mode -liberty [top_libs $scene_corner]
        }
    }
}

# Constraints of every mode in the session, as sign-off reads them: functional mode holds
# scan_en low and the shift scenes time the chains. Behind the tree they are read again once
# the parasitics are in, so that the port budgets count from the registers' real mean arrival.
proc read_constraints {} {
    if {[info exists ::all_scenes]} {
        read_sdc -mode shift $::env(SDC_SHIFT)
        read_sdc -mode func $::env(SDC)
        set_mode func
    } else {
        read_sdc $::env(SDC)
    }
}
read_constraints

# Repair of slew, capacitance and length with scan_en free. Held by case analysis, its nets count
# as constant and repair leaves them with all their loads: sign-off's electrical check of the
# routed r17 found 133 pins over the slew limit at SS, the worst
# g_ingress[1].u_ingress.outstanding[1]$_DFF_P_/SE at 0.6453 ns against 0.32. The constraints
# are read again after it.
proc free_scan_enable {} {
    if {[info exists ::all_scenes]} {
        foreach mode {shift func} {
            set_mode $mode
            unset_case_analysis [get_ports scan_en]
        }
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}
proc repair_limits {} {
    free_scan_enable
    repair_design
    read_constraints
}
source $platform/setRC.tcl

# Flops, gates and latches stay as placed. With the scan flops free to size, repair upsized
# 6,314 of them at placement, and the strip above the partitions no longer routed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}
