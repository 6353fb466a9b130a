{
 "top": "mtc_top",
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
  "rtl/mtc_channel.sv",
  "rtl/mtc_ring_sram.sv",
  "rtl/mtc_tsgen.sv",
  "rtl/mtc_ingress.sv",
  "rtl/mtc_ingress_head.sv",
  "rtl/mtc_merge.sv",
  "rtl/mtc_ring.sv",
  "rtl/mtc_rdout.sv",
  "rtl/mtc_xhub.sv",
  "rtl/mtc_top_regs.sv",
  "rtl/mtc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "cap_clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "ch_clk0",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "ch_clk1",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "ch_clk2",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "ch_clk3",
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
  "port": "cap_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ch_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "ch_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "ch_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "ch_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mtc_top_tb",
  "files": [
   "tb/models/fakeram_256x128.sv",
   "tb/mtc_trace_pkg.sv",
   "tb/mtc_top_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=stall +seed=3",
   "+test=overflow +seed=4",
   "+test=resets +seed=5",
   "+test=ringfull +seed=6",
   "+test=preset +seed=7",
   "+test=xfer +seed=8",
   "+test=solo +seed=9",
   "+test=lightload +seed=10",
   "+test=readout +seed=11",
   "+test=drain +seed=12"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/mtc_trace_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "mtc_channel"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mtc_top_func.sdc"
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
