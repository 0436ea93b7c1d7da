# routed ECO in capture mode: hold of the scan ports' paths
# In capture mode scan_clk reaches the core through the group multiplexers and the whole tree, while the scan port
# registers take it on a short branch of their own; the scan ports' budgets count from the mean arrival of the
# tree, so the paths from scan_in and to scan_out need delay that the func-mode repairs of the earlier stages do
# not see. Those paths carry no func-mode timing: scan_out is held at 0 there by scan_en, and the scan_in registers
# run on scan_clk alone. The repair is timed with the capture constraints (FLOW_SDC), and reaches the scan paths
# alone.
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

namespace eval scan_eco {}
proc scan_eco::report {what} {
    puts [format "scan_eco: %s, capture slack %.1f ps setup, %.1f ps hold" $what \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
scan_eco::report "routed"

# only the scan paths may change
# In capture mode every path has ten times the func period for setup, so an open repair slows func paths freely,
# by sizing cells down as well as by delay cells (on layout G3 it took func setup from -99.6 to -245.6 ps). The
# nets that a repair may buffer are those of the scan ports, of the scan port registers and of the scan inputs
# (SI) of the chain flops; every other net and every cell that stands is kept as it is.
set block [ord::get_db_block]
set scan_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set scan 0
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_(in|out)\[} [$bterm getName]]} { set scan 1 }
    }
    foreach iterm [$net getITerms] {
        if {[string match u_scan_ports.* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "SI"} { set scan 1 }
    }
    if {$scan} {
        incr scan_nets
    } else {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { $inst setDoNotTouch 1 }
}
puts "scan_eco: $scan_nets scan nets open to the repair, every cell and other net kept"

set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 0} {
    set masters [eco::masters]
    remove_fillers
    global_route -start_incremental
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin 5 -skip_cell_moves
    set_dont_use {HB*xp67_ASAP7*}
    set added [eco::place_and_route $masters {} {} $::env(DRC_REPORT) $::env(ANTENNA_REPORT)]
    puts "scan_eco: [llength $added] hold cells added"
} else {
    eco::keep_reports $::env(IN_DRC_REPORT) $::env(IN_ANTENNA_REPORT) $::env(DRC_REPORT) $::env(ANTENNA_REPORT)
}

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $::env(OUT_DB)].spef
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(OUT_DB)].spef
}
scan_eco::report "after the ECO, extracted"
