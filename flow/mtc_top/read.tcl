# Libraries and design of mtc_top, from the netlist or from an earlier stage's database

set_thread_count $::env(NUM_THREADS)
if {![info exists corner]} {
    set corner SS
}
set skip_lef [info exists design_db]
source [file dirname [info script]]/../common/kit.tcl
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CHANNEL_VIEWS)/mtc_channel_[string tolower $corner].lib

if {[info exists design_db]} {
    read_db $design_db
} else {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $::env(CHANNEL_VIEWS)/mtc_channel.lef
    read_verilog $::env(NETLIST)
    link_design mtc_top
}
set block [ord::get_db_block]

read_sdc $::env(SDC)
if {![info exists scan_en_held]} {
    # The flow leaves scan_en free, so that the shift paths get hold repair too.
    unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}
