foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[catch {read_db $::env(DESIGN_DB)} message]} {
    puts "FAIL estimate: $::env(DESIGN_DB) could not be read: [string trim $message]"
    exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# wires as the top's own reports estimate them after the tree
if {$::env(ESTIMATE) eq "global_routing"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -global_routing -spef_file $::env(OUT_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
}
if {![file exists $::env(OUT_SPEF)] || [file size $::env(OUT_SPEF)] == 0} {
    puts "FAIL estimate: no SPEF written to $::env(OUT_SPEF)"
    exit 1
}
puts "estimate: [file size $::env(OUT_SPEF)] bytes in $::env(OUT_SPEF)"
