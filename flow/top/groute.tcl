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

# group balance on the global routes, ahead of the repairs that take the groups' skew as given, for clk and then
# for scan_clk at the muxes' capture inputs
source flow/top/balance.tcl
balance_groups global_routing
balance_capture_inputs global_routing

# port registers on the mean clock arrival, which the port budgets count from
source flow/top/port_clocks.tcl
global_route -start_incremental
align_port_registers global_routing
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup

# hold margin for the gap between global routes and extraction
# the delay cells are freed for hold repair alone, because a port path wants about 90 ps at SS, which one or two of
# them give in place of four buffers
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
global_route -end_incremental

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
