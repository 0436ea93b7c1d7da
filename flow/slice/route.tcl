source flow/common/platform.tcl
load_design

set_routing_layers -signal M2-M5 -clock M4-M5
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $::env(CONGESTION_REPORT)

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
