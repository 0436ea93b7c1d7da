set bank_master fakeregfile_128x64
set directory_master fakeram_256x128
set macro_halo 2.0

proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# x on the site grid, y on the M4 track grid, so that the SRAM pins stay on tracks; the right edge is returned
proc place_at {inst x y orient} {
    set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    expr {[$box xMax] / double($dbu)}
}

proc master_size {db master} {
    set cell [$db findMaster $master]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# directory macros
# one stands in each north corner, flush with the edges, with its pins facing the logic between them; a wall of
# M1 to M4 across the middle of the slice would leave the east-west wires no horizontal layer to cross it on
set directories [macros_of $block $directory_master]
lassign [master_size $db $directory_master] directory_width directory_height
set directory_gap 14.0
set directory_y [expr {$core_top - $directory_height}]
place_at [lindex $directories 0] $core_left $directory_y MY
set directory_left [expr {0.054 * floor(($core_right - $directory_width) / 0.054)}]
place_at [lindex $directories 1] $directory_left $directory_y R0
set directory_right [expr {$core_left + $directory_width}]

# banks
# back-to-back pairs in one row above the drain ports, so that every pin faces a channel, a short way from the port registers
# the channels are wide enough for a tapped row and the pins of two banks
set banks [macros_of $block $bank_master]
lassign [master_size $db $bank_master] bank_width bank_height
set bank_gap 14.0
# the banks of a pair stand apart by more than the spacing of their obstructions, since the site grid would otherwise
# leave them a few nanometres apart
set pair_gap 0.3
set south_strip 10.0
set pairs [expr {([llength $banks] + 1) / 2}]
set row_width [expr {[llength $banks] * $bank_width + ($pairs - 1) * $bank_gap + [llength $banks] / 2 * $pair_gap}]
set drain_x [dict get $pin_x drain]
set drain_middle [expr {([lindex $drain_x 0] + [lindex $drain_x end]) / 2}]
set row_left [expr {$drain_middle - $row_width / 2}]
set row_left [expr {min($row_left, $directory_left - $directory_gap - $row_width)}]
set row_left [expr {max($row_left, $directory_right + $directory_gap)}]
set bank_y [expr {$core_bottom + $south_strip}]
if {$row_left + $row_width + $directory_gap > $directory_left && $bank_y + $bank_height + $directory_gap > $directory_y} {
    error "macros.tcl: the bank row ([format %.1f $row_width] um) does not fit between the directory SRAMs"
}
set x $row_left
foreach {even odd} $banks {
    set x [place_at $even $x $bank_y R0]
    if {$odd ne ""} {
        set x [place_at $odd [expr {$x + $pair_gap}] $bank_y MY]
    }
    set x [expr {$x + $bank_gap}]
}

foreach inst [concat $directories $banks] {
    $inst setPlacementStatus FIRM
}
