# the core grid's V7 pads, lengthened on the routed database
# The core grid's V7 arrays from the M5 straps to the M8 mesh are one cut wide, and the via rule draws their M7 pad
# as the array's own outline, so the end cuts have no M7 past them and the deck's V7.M7.EN.1 flags them (763 markers
# on layout G7, run 020). Each such pad is lengthened 12 nm past both end cuts, in the same special wire. Drawn in the
# floorplan, they came before placement and routing, and layout G9 built that way failed its detailed route in the
# write ports' switch area (run 021); here the router has laid its wires already, and the final stage
# routes again the signal wires that then break a rule against the longer pads.
set v7_end_enclosure 0.012
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set v7_end [expr {round($v7_end_enclosure * $micron)}]
set lengthened 0
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        set pads {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} continue
            set pad {}
            set cuts {}
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M7"} { set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                if {$layer eq "V7"} { lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
            if {$pad eq "" || ![llength $cuts]} { error "final: via [$via getName] has no M7 pad or no V7 cut" }
            lassign $pad px0 py0 px1 py1
            set cx0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set cx1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set cy0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set cy1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            # only single-column arrays whose pad ends at the end cuts; the slices' arrays sit on their M7 straps
            if {$px0 != $cx0 || $px1 != $cx1 || ($cy0 - $py0 >= $v7_end && $py1 - $cy1 >= $v7_end)} continue
            lassign [$sbox getViaXY] x y
            lappend pads [list [expr {$x + $px0}] [expr {$y + $cy0 - $v7_end}] [expr {$x + $px1}] [expr {$y + $cy1 + $v7_end}]]
        }
        foreach pad $pads {
            odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] {*}$pad NONE
            incr lengthened
        }
    }
}
if {!$lengthened} { error "final: no V7 array of the core grid was found to lengthen its M7 pad" }
puts "final: lengthened the M7 pads of $lengthened V7 arrays by [expr {$v7_end_enclosure * 1000}] nm past their end cuts"
