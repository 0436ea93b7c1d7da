{
 "top": "rid_slice",
 "files": [
  "rtl/mem/rid_bank.sv",
  "rtl/mem/rid_dir_ram.sv",
  "rtl/slice/rid_pkt_dec.sv",
  "rtl/slice/rid_popc.sv",
  "rtl/slice/rid_rdir.sv",
  "rtl/slice/rid_rowrd.sv",
  "rtl/slice/rid_sel.sv",
  "rtl/slice/rid_sel_lane.sv",
  "rtl/slice/rid_slice.sv",
  "rtl/slice/rid_wr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rid_slice_tb",
  "files": [
   "tb/model/rid_model_pkg.sv",
   "tb/rid_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=sparse",
   "+test=query",
   "+test=backtoback",
   "+test=swap",
   "+test=bankfull",
   "+test=errors",
   "+test=reset",
   "+test=modes",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/model/rid_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rid_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_fill_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
