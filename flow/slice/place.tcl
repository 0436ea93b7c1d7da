source flow/common/platform.tcl
source flow/common/scan.tcl
load_design

# one tie cell for each constant pin, in place of buffer trees behind shared ones
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -separation 0 $tie
}

# first placement, for the chain order
set density 0.70
global_placement -density $density -skip_routability

source flow/slice/scan.tcl

# timing-driven placement and repair
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
