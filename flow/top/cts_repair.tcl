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

repair_timing -setup
detailed_placement

# hold margin for the gap between estimated and extracted wires
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
