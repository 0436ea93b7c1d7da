source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
source flow/slice/droute.tcl
source flow/top/eco_route.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(DESIGN_DB)].spef
}

set block [ord::get_db_block]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed slack %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]

# hold delay moved to the branches that need it
# hold is repaired on global routes, where a port's data fans out to a skid stage's spare register directly and to
# its main register through a multiplexer. The cells land ahead of that split, so the main branch, which misses
# setup, carries the delay that only the spare branch needs. Hold cells on paths that miss setup become the
# smallest delay cell, and hold repair then pads only the ends that miss hold, at their own pins.
set swapped {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    if {![regexp {^HB[2-4]xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup eq "" || $setup >= 0} continue
    $inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$vt]
    dict set swapped [$inst getName] $inst
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %d hold cells on paths that miss setup made HB1, slack %.1f ps setup, %.1f ps hold" \
    [dict size $swapped] $setup_slack $hold_slack]

set masters [eco::masters]
remove_fillers
global_route -start_incremental
set changed {}
set nets {}
if {[dict size $swapped]} {
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin 5 -skip_cell_moves
    set_dont_use {HB*xp67_ASAP7*}
    lassign [eco::trim_hold_cells 5.0] nets trimmed
    # the trim may have taken out cells that were swapped above
    set changed $trimmed
    foreach name [dict keys $swapped] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend changed $inst }
    }
}
# the port inputs' paths, with the margin that the sign-off's timing of them needs
eco::repair_hold_on [eco::port_input_nets] 15
set added [eco::place_and_route $masters $changed $nets $::env(DRC_REPORT) $::env(ANTENNA_REPORT)]
puts "eco: [llength $added] hold cells added at the ends that miss hold"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $::env(OUT_DB)].spef
