source flow/common/platform.tcl
load_design

set_routing_layers -signal M2-M5 -clock M4-M5
# the tree runs on M4 and M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
repair_clock_nets

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
