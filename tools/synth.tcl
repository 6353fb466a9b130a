# Synthesis of one level for ASAP7 at the slow corner (options in tools/README.rst)

# options
array set opt {-param {} -macro_lib {} -blackbox {} -keep {} -vt {R L SL} -threads 4 -effort medium}
foreach {name value} $argv {
  if {$name ni {-top -out -files -sdc -param -macro_lib -blackbox -keep -vt -threads -effort}} {
    error "synth.tcl: unknown option $name"
  }
  if {$name in {-param -macro_lib -blackbox -keep}} {
    lappend opt($name) $value
  } else {
    set opt($name) $value
  }
}
foreach name {-top -out -files -sdc} {
  if {![info exists opt($name)]} { error "synth.tcl: $name is required" }
}
set top $opt(-top)
set out $opt(-out)
file mkdir $out
set_thread_count $opt(-threads)

# libraries: slow corner, every threshold given; macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $opt(-vt) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set pattern [expr {$group in {SEQ} ? "asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib" :
                       "asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz"}]
    set found [lsort [glob -directory $lib_dir $pattern]]
    if {$group eq "SIMPLE"} { set found [lindex $found 0] }
    read_liberty [lindex $found 0]
  }
}
foreach lib $opt(-macro_lib) { read_liberty $lib }

# Only flops with a scan twin (DFFHQN, DFFLQN) and no latches outside the clock gates; scan
# flops and clock gates come from the flow. The x1p and xp cells crowd the M1 and M2 pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* ICG*}

# The RTL clock gate is a latch and an AND, which synthesis would build from plain cells.
# Each instance becomes one ICG cell here, with the test enable on SE.
set gate_model $out/mtc_clock_gate_cell.v
set stream [open $gate_model w]
puts $stream "module mtc_clock_gate (input clk, input en, input test_en, output gclk);"
puts $stream "  ICGx2_ASAP7_75t_R icg (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));"
puts $stream "endmodule"
close $stream

set sources {}
set stream [open $opt(-files)]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {[file tail $line] eq "mtc_clock_gate.sv"} continue
  lappend sources $line
}
close $stream
lappend sources $gate_model

set rtl_options [list -top $top]
foreach value $opt(-param) { lappend rtl_options -parameter $value }
foreach module $opt(-blackbox) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$sources
if {[llength $opt(-keep)]} { set_keep_hierarchy $opt(-keep) }

# registers stay as written, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $opt(-sdc)

synthesize -effort $opt(-effort) -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
