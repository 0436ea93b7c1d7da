source flow/common/platform.tcl
source flow/common/report.tcl
load_design
if {$::env(STAGE) ne "place"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
if {$::env(STAGE) eq "route"} {
    set_routing_layers -signal M2-M5 -clock M4-M5
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

with_output_to_variable text { report::summary $::env(MODE) }
set channel [open $::env(REPORT) w]
puts $channel $text
close $channel
