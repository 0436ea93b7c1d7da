source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]

# nets from the write ports' ready inputs to the registers behind them; each loads the enable of a 569-bit entry
# register, and these are the top's setup-critical port paths
proc ready_input_nets {} {
    set block [ord::get_db_block]
    set ports [get_ports {wp*_ready}]
    set nets [dict create]
    foreach port $ports {
        set net [$block findNet [get_full_name $port]]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    foreach pin [get_fanout -from $ports -flat] {
        if {[catch {get_nets -of_objects $pin} sta_net] || $sta_net eq ""} continue
        set net [$block findNet [get_full_name $sta_net]]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
# M2 and M3 keep a quarter of their tracks for pin access, the upper layers a tenth
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# group balance on the global routes, ahead of the repairs that take the groups' skew as given, for clk and then
# for scan_clk at the muxes' capture inputs
source flow/top/balance.tcl
balance_groups global_routing
balance_capture_inputs global_routing

# port registers on the mean clock arrival, which the port budgets count from
source flow/top/port_clocks.tcl
global_route -start_incremental
align_port_registers global_routing
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
# a few ends far behind the others (the query responses' long wires on the global routes) stop the repair at them;
# it goes on to close the ends within reach and holds the worst slack
set_opt_config -close_reachable 1
repair_timing -setup

# hold margin for the gap between global routes and extraction
# the delay cells are freed for hold repair alone, because a port path wants about 90 ps at SS, which one or two of
# them give in place of four buffers
# Hold repair here was seen to spend setup slack down to the worst slack of the design, wherever that lay, so the
# write ports' ready paths, which miss setup by more than a hold cell's delay, took up to two HB3 cells (168 ps at
# SS) for a 25 ps need at FF whenever another path was worse. Their hold is left to the routed ECO, which pads them
# on extracted wires and keeps setup: the setup repair's own hold cells come off their nets, and the nets are kept
# out of this repair.
set block [ord::get_db_block]
set ready [dict create]
foreach net [ready_input_nets] { dict set ready [$net getName] 1 }
set taken {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [dict exists $ready [$input getName]]} { lappend taken [$inst getName] }
}
if {[llength $taken]} { remove_buffers [get_cells $taken] }
set shielded [ready_input_nets]
foreach net $shielded { $net setDoNotTouch 1 }
puts "groute: [llength $taken] hold cells taken off the write ports' ready nets, [llength $shielded] nets kept out of hold repair"
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {HB*xp67_ASAP7*}
foreach net $shielded { $net setDoNotTouch 0 }
detailed_placement
global_route -end_incremental

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
