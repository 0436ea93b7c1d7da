source flow/common/platform.tcl
# the constraints are read once, after the tree, because a second read keeps the port delays of the first beside
# those that count from the mean clock arrival, and hold then takes the older ones
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold is repaired after the global route, once the groups are balanced on routed trunks: hold cells placed on
# the placement's estimate stood up to 50 ps past need at FF there, and cost setup on the port paths
repair_timing -setup
detailed_placement
check_placement -verbose

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
