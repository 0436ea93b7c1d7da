{
 "top": "bochnia_rid",
 "files": [
  "rtl/cells/rid_clk_gate.sv",
  "rtl/cells/rid_clk_inv.sv",
  "rtl/cells/rid_clk_mux.sv",
  "rtl/cells/rid_rst_sync.sv",
  "rtl/cells/rid_sync2.sv",
  "rtl/mem/rid_bank.sv",
  "rtl/mem/rid_dir_ram.sv",
  "rtl/slice/rid_pkt_dec.sv",
  "rtl/slice/rid_popc.sv",
  "rtl/slice/rid_rdir.sv",
  "rtl/slice/rid_rowrd.sv",
  "rtl/slice/rid_sel.sv",
  "rtl/slice/rid_sel_lane.sv",
  "rtl/slice/rid_slice.sv",
  "rtl/slice/rid_wr.sv",
  "rtl/top/bochnia_rid.sv",
  "rtl/top/rid_done_count.sv",
  "rtl/top/rid_drain.sv",
  "rtl/top/rid_fifo.sv",
  "rtl/top/rid_inpipe.sv",
  "rtl/top/rid_line_asm.sv",
  "rtl/top/rid_qport.sv",
  "rtl/top/rid_qrt.sv",
  "rtl/top/rid_rst_ctrl.sv",
  "rtl/top/rid_scan_ports.sv",
  "rtl/top/rid_skid.sv",
  "rtl/top/rid_stagger.sv",
  "rtl/top/rid_wp_port.sv",
  "rtl/top/rid_wp_switch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "bochnia_rid_tb",
  "files": [
   "tb/model/rid_model_pkg.sv",
   "tb/bochnia_rid_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=sparse",
   "+test=query",
   "+test=reset",
   "+test=portreset",
   "+test=modes",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/model/rid_model_pkg.sv",
 "macros": [
  "rid_slice",
  "fakeregfile_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/bochnia_rid.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_port_fill_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
