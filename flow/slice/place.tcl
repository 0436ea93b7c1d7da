source flow/common/platform.tcl
source flow/common/scan.tcl
load_design
source flow/slice/padding.tcl

# one tie cell for each constant pin, in place of buffer trees behind shared ones
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -separation 0 $tie
}

# first placement, for the chain order
set density 0.70
global_placement -density $density -skip_routability

source flow/slice/scan.tcl

# a buffer on every port that switches, after stitching has joined the scan ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# timing-driven placement and repair
# the middle of the slice overflowed global routing, so the cells are spread where routes crowd
global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
