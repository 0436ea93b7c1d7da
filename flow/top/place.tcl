source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl
load_design

# one tie cell for each constant pin
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -separation 0 $tie
}

# boundary register fences
source flow/top/regions.tcl

# first placement, for the chain order
set density $::env(PLACE_DENSITY)
global_placement -density $density -skip_routability

# scan chains by placement
top_scan_stitch 6 $::env(SCAN_REPORT)

# timing-driven placement and repair
global_placement -incremental -timing_driven -density $density
remove_top_fences
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
