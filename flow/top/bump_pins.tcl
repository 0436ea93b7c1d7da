# supply pins at the bumps
# each bump becomes a pin of its net on every M9 strap of that net under its 16 um pad, so the grid is fed where the
# package feeds it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech_m9 [[ord::get_db_tech] findLayer M9]
set pad_size 16.0

proc straps_under {net x1 x2 layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2} { lappend found $box }
        }
    }
    return $found
}

set channel [open $::env(BUMPS)]
set pins 0
set boxes 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(VDD|VSS) ([0-9.]+) ([0-9.]+)$} $line -> name x y]} { error "bumps: cannot read '$line'" }
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set x1 [expr {round(($x - $pad_size / 2) * $micron)}]
    set x2 [expr {round(($x + $pad_size / 2) * $micron)}]
    set y1 [expr {round(($y - $pad_size / 2) * $micron)}]
    set y2 [expr {round(($y + $pad_size / 2) * $micron)}]
    set straps [straps_under $net $x1 $x2 $tech_m9]
    if {![llength $straps]} { error "bumps: no $name strap on M9 under the pad at $x $y" }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        odb::dbBox_create $bpin $tech_m9 [$strap xMin] [expr {max($y1, [$strap yMin])}] [$strap xMax] [expr {min($y2, [$strap yMax])}]
        incr boxes
    }
    $bpin setPlacementStatus FIRM
    incr pins
}
close $channel
puts "bumps: $pins supply pins on M9, $boxes strap pieces"
