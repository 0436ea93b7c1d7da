source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
source flow/slice/droute.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef [file rootname $::env(DESIGN_DB)].spef

set block [ord::get_db_block]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed slack %.1f ps setup, %.1f ps hold" $setup_slack $hold_slack]

# signal nets under the router's last violations
set drc_nets {}
set channel [open $::env(ROUTE_DRC_REPORT)]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $drc_nets} {
            lappend drc_nets $name
        }
    }
}
close $channel
puts "eco: [llength $drc_nets] nets under routing violations"

if {$setup_slack < 0 || $hold_slack < 0 || [llength $drc_nets]} {
    # cells as they stand, so that only new and resized ones move in legalization
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    # the tree and the placed cells stay, so that only the failing ends change
    set checks {}
    if {$setup_slack < 0} {
        lappend checks -setup
    }
    if {$hold_slack < 0} {
        lappend checks -hold
    }
    if {[llength $checks]} {
        unset_dont_use {HB*xp67_ASAP7*}
        repair_timing {*}$checks -hold_margin 5 -skip_cell_moves
        set_dont_use {HB*xp67_ASAP7*}
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # the nets under violations are routed again from scratch
    foreach name $drc_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    route_clean $::env(DRC_REPORT)
    check_antennas -report_file $::env(ANTENNA_REPORT)
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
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
