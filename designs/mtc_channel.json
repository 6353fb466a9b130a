{
 "top": "mtc_channel",
 "files": [
  "rtl/mtc_pkg.sv",
  "rtl/mtc_sync.sv",
  "rtl/mtc_clock_gate.sv",
  "rtl/mtc_rnode.sv",
  "rtl/mtc_tap.sv",
  "rtl/mtc_filter.sv",
  "rtl/mtc_filt.sv",
  "rtl/mtc_seq.sv",
  "rtl/mtc_trig.sv",
  "rtl/mtc_ch_regs.sv",
  "rtl/mtc_dcmp_table.sv",
  "rtl/mtc_dcmp.sv",
  "rtl/mtc_pack.sv",
  "rtl/mtc_skid.sv",
  "rtl/mtc_channel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ch_clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "ch_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mtc_channel_tb",
  "files": [
   "tb/mtc_trace_pkg.sv",
   "tb/mtc_channel_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=filters +seed=2",
   "+test=seq +seed=3",
   "+test=overflow +seed=4",
   "+test=stop +seed=5",
   "+test=topreset +seed=6",
   "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
   "+test=commit +seed=8 +ring_ns=10.05",
   "+test=preset +seed=9",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=credits +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/mtc_trace_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mtc_channel_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
