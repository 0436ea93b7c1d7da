read_db $::env(DESIGN_DB)

set level $::env(LEVEL)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells as report.tcl counts them: no macros, no taps, no fillers
set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
set odd_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    # hold repair names every buffer that it inserts holdN, and nothing else in the flow takes that name
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {[regexp {^(BUF|HB|DLY)} $name]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters $name
        } elseif {[llength $odd_names] < 5} {
            lappend odd_names "[$inst getName] ($name)"
        }
    }
}

set failed 0
if {$cells == 0} {
    puts "FAIL $level slvt_share: no standard cells in $::env(DESIGN_DB)"
    exit 1
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set ok [expr {$slvt_share <= 28.0}]
puts [format "%s %s slvt_share: %.2f%% (%d SLVT of %d cells), at most 28%%" [expr {$ok ? "PASS" : "FAIL"}] $level $slvt_share $slvt $cells]
incr failed [expr {!$ok}]

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$hold_share < 7.0 && ![llength $odd_names]}]
set masters [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] { string cat $master " x" $count }] ", "]
puts [format "%s %s hold_share: %.2f%% of cell area (%d hold buffers, %.1f of %.1f um2%s), under 7%%%s" \
    [expr {$ok ? "PASS" : "FAIL"}] $level $hold_share $hold_count $hold_area $cell_area \
    [expr {$masters eq "" ? "" : "; $masters"}] \
    [expr {[llength $odd_names] ? ", named hold but no buffer: [join $odd_names {, }]" : ""}]]
incr failed [expr {!$ok}]

exit [expr {$failed > 0}]
