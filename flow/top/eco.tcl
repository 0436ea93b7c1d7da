source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
source flow/slice/droute.tcl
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

if {[dict size $swapped]} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin 5 -skip_cell_moves
    set_dont_use {HB*xp67_ASAP7*}

    # cells as they stand, so that only the new ones move in legalization
    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "eco: [llength $added] hold cells added at the ends that miss hold"

    # the wires at the changed and new cells' pins are routed again
    foreach inst [concat [dict values $swapped] $added] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    route_clean $::env(DRC_REPORT)
    check_antennas -report_file $::env(ANTENNA_REPORT)
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
} else {
    file copy -force $::env(ROUTE_DRC_REPORT) $::env(DRC_REPORT)
    file copy -force $::env(ROUTE_ANTENNA_REPORT) $::env(ANTENNA_REPORT)
    # a copy keeps the source's time, which would date the reports before this stage's input
    file mtime $::env(DRC_REPORT) [clock seconds]
    file mtime $::env(ANTENNA_REPORT) [clock seconds]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# extraction drops the router's patches, so it comes after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $::env(OUT_DB)].spef
