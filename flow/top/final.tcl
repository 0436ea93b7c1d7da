source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

check_placement -verbose
source flow/top/bump_pins.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# a route left with shorts is still extracted, so that its timing can be read; the router's report lists them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT_SPEF)
