set scan_inputs [lmap chain {0 1 2 3 4 5} { string cat scan_in\[ $chain \] }]
set scan_outputs [lmap chain {0 1 2 3 4 5} { string cat scan_out\[ $chain \] }]

scan::stitch_chains -scan_in $scan_inputs -scan_out $scan_outputs
scan::write_report $::env(SCAN_REPORT) [scan::trace_chains -scan_in $scan_inputs -scan_out $scan_outputs]
