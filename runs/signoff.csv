name,figure,value
bochnia_rid,hold_slack_ns,-0.01225
bochnia_rid,ir_drop_mv,10.275
bochnia_rid,ir_drop_pct,1.46786
bochnia_rid,period_ns,0.714
bochnia_rid,power_mw,831.752
bochnia_rid,setup_slack_ns,-0.062016
bochnia_rid-shift,ir_drop_mv,1.417
bochnia_rid-shift,ir_drop_pct,0.202429
bochnia_rid-shift,power_mw,90.84
rid_slice,bench_cycles,4221
rid_slice,bench_lane_fill_pct,99.92
rid_slice,bench_rank_latency_cycles,5
rid_slice,bench_word_rate_pct,100
rid_slice,cell_area_um2,10924.9
rid_slice,core_area_um2,23104.9
rid_slice,die_area_um2,23779.7
rid_slice,excepted_endpoints,0
rid_slice,exceptions,3
rid_slice,hold_slack_ns,0.007274
rid_slice,period_ns,0.714
rid_slice,power_mw,111.714
rid_slice,setup_slack_ns,0.021416
rid_slice,synth_cells,58329
rid_slice,timed_endpoints,101415
rid_slice,wire_length_um,537846
rid_slice-shift,ir_drop_mv,0.184
rid_slice-shift,ir_drop_pct,0.0262857
rid_slice-shift,power_mw,11.3363
