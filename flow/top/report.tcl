source flow/common/platform.tcl
source flow/common/report.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
load_design
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    groute {
        estimate_parasitics -global_routing
    }
    default {
        read_spef [file rootname $::env(DESIGN_DB)].spef
    }
}

# channels and the strip
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rid_slice"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set column_gaps {}
set row_gaps {}
foreach a $boxes {
    lassign $a ax1 ay1 ax2 ay2
    set east {}
    set north {}
    foreach b $boxes {
        lassign $b bx1 by1 bx2 by2
        if {$bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1} { lappend east [expr {($bx1 - $ax2) / double($micron)}] }
        if {$by1 >= $ay2 && $bx1 < $ax2 && $bx2 > $ax1} { lappend north [expr {($by1 - $ay2) / double($micron)}] }
    }
    if {[llength $east]} { lappend column_gaps [tcl::mathfunc::min {*}$east] }
    if {[llength $north]} { lappend row_gaps [tcl::mathfunc::min {*}$north] }
}
set column_gaps [lsort -real $column_gaps]
set row_gaps [lsort -real $row_gaps]
set strip [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] / double($micron)}]

# utilization of the rows, which lie only in the strip and the channels
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# hold buffers by area, against the share that the requirements allow
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        incr hold_count
    }
}

with_output_to_variable text {
    report::summary $::env(MODE)
    if {$stage ne "place"} {
        puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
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
puts $channel [format "channels: between columns %.3f to %.3f um, between rows %.3f to %.3f um, south strip %.3f um" \
    [lindex $column_gaps 0] [lindex $column_gaps end] [lindex $row_gaps 0] [lindex $row_gaps end] $strip]
puts $channel [format "rows %.1f um2, cells and taps %.1f um2, row utilization %.1f%%" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts $channel $text
close $channel
