# supply pins at the bumps
# each bump becomes a pin of its net on the M9 strap of that net beside it, 16 um long like the bump's pad, so the
# grid is fed where the package feeds it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech_m9 [[ord::get_db_tech] findLayer M9]
set pad_length 16.0

proc strap_near {net x layer} {
    set best {}
    set best_distance 1e30
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set distance [expr {abs($center - $x)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $box
            }
        }
    }
    list $best $best_distance
}

set channel [open $::env(BUMPS)]
set pins 0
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
    lassign [strap_near $net [expr {$x * $micron}] $tech_m9] strap distance
    if {$strap eq "" || $distance > 3.0 * $micron} { error "bumps: no $name strap on M9 within 3 um of $x $y" }
    set y1 [expr {round(($y - $pad_length / 2) * $micron)}]
    set y2 [expr {round(($y + $pad_length / 2) * $micron)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_m9 [$strap xMin] [expr {max($y1, [$strap yMin])}] [$strap xMax] [expr {min($y2, [$strap yMax])}]
    $bpin setPlacementStatus FIRM
    incr pins
}
close $channel
puts "bumps: $pins supply pins on M9"
