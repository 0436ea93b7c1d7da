namespace eval report {}

# cells, flops, macros, taps, SLVT share and utilization of the placed block
proc report::cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 flops 0 latches 0 macros 0 taps 0 slvt 0 lvt 0 rvt 0 buffers 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILLER* $name]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
        if {[regexp {^DLL} $name]} { dict incr counts latches }
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
        switch -regexp -- $name {
            {_SL$} { dict incr counts slvt }
            {_L$} { dict incr counts lvt }
            {_R$} { dict incr counts rvt }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set die [$block getDieArea]
    dict set counts cell_area $cell_area
    dict set counts macro_area $macro_area
    dict set counts core_area $core_area
    dict set counts die [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    dict set counts utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    dict set counts slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
    return $counts
}

proc report::summary {mode} {
    set counts [cells]
    puts [format "die %s um, core %.1f um2, utilization %.1f%%" [dict get $counts die] [dict get $counts core_area] [dict get $counts utilization]]
    puts [format "cells %d (flops %d, lockup latches %d, buffers %d), macros %d, taps %d" \
        [dict get $counts cells] [dict get $counts flops] [dict get $counts latches] [dict get $counts buffers] \
        [dict get $counts macros] [dict get $counts taps]]
    puts [format "cell area %.1f um2, macro area %.1f um2" [dict get $counts cell_area] [dict get $counts macro_area]]
    puts [format "Vt: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" [dict get $counts rvt] [dict get $counts lvt] \
        [dict get $counts slvt] [dict get $counts slvt_share]]
    puts "mode $mode"
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 10 -format end -digits 1
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 1
}
