source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
# M2 and M3 keep a quarter of their tracks for pin access, the upper layers a tenth
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -end_incremental

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
