source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $::env(GUIDES)
source flow/slice/droute.tcl
# the first call stops after six iterations, where its count of violations levels off on this design, and the next
# call clears the rest from those wires
route_clean $::env(DRC_REPORT) {6 30 30}

check_antennas -report_file $::env(ANTENNA_REPORT)

# fill after routing, since the filler cells carry the rails alone
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $::env(OUT_DB)].spef
