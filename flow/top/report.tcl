source flow/common/platform.tcl
source flow/common/report.tcl
load_design
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

with_output_to_variable text {
    report::summary $::env(MODE)
}
set channel [open $::env(REPORT) w]
puts $channel [format "channels: between columns %.3f to %.3f um, between rows %.3f to %.3f um, south strip %.3f um" \
    [lindex $column_gaps 0] [lindex $column_gaps end] [lindex $row_gaps 0] [lindex $row_gaps end] $strip]
puts $channel [format "rows %.1f um2, cells and taps %.1f um2, row utilization %.1f%%" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts $channel $text
close $channel
