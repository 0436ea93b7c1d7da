source flow/common/platform.tcl
source flow/common/report.tcl
if {$::env(STAGE) ne "place"} {
    set ::clock_tree_built 1
}
load_design
if {$::env(STAGE) ne "place"} {
    set_propagated_clock [all_clocks]
}
switch $::env(STAGE) {
    place - cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    groute {
        set_routing_layers -signal M2-M5 -clock M4-M5
        estimate_parasitics -global_routing
    }
    default {
        read_spef [file rootname $::env(DESIGN_DB)].spef
    }
}

# hold buffers by area, against the share that the requirements allow
proc hold_share {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hold_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr count
        }
    }
    set cell_area [dict get [report::cells] cell_area]
    puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
}

with_output_to_variable text {
    report::summary $::env(MODE)
    hold_share
    if {$::env(STAGE) ne "place"} {
        report_clock_skew -digits 1
        report_clock_latency -digits 1
    }
    if {[llength [sta::scenes]] > 1} {
        foreach corner {slow fast} {
            puts "corner $corner"
            report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
            report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
        }
    }
}
set channel [open $::env(REPORT) w]
puts $channel $text
close $channel
