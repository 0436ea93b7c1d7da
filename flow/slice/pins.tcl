# pin order along the south edge, west to east, bit 0 first
set pin_groups {
    stream {str_data str_valid str_ready}
    drain  {dr_data dr_mask dr_addr dr_last dr_valid dr_ready}
    query  {qi_valid qi_ready qi_op qi_arg qi_tag qo_valid qo_tag qo_data qo_err}
    test   {clk rst_n test_mode scan_en scan_in scan_out}
}
set ordered {}
foreach {group bases} $pin_groups {
    foreach base $bases {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> index]} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} {
            error "pins.tcl: no port $base"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1] $group
        }
    }
}
if {[llength $ordered] / 2 != [llength [$block getBTerms]]} {
    error "pins.tcl: [expr {[llength [$block getBTerms]] - [llength $ordered] / 2}] ports are not in the pin order"
}

[[$block findBTerm clk] getNet] setSigType CLOCK

# slots
# M5 and M3 alternate, each on every third M5 track (0.144 um), and M5 keeps clear of the power straps
set slot_pitch 0.144
set edge_keepout 2.0
set slots {}
for {set x [expr {$margin + $edge_keepout}]} {$x < $die_width - $margin - $edge_keepout} {set x [expr {$x + $slot_pitch}]} {
    set m5 [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    set strap_phase [expr {fmod($m5 - $margin - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$strap_phase > 2 * $strap_width + $strap_spacing + 0.1 && $strap_phase < $strap_pitch - 0.1} {
        lappend slots [list M5 $m5]
    }
    lappend slots [list M3 [expr {0.009 + 0.036 * round(($x + 0.072 - 0.009) / 0.036)}]]
}
set pin_count [expr {[llength $ordered] / 2}]
if {[llength $slots] < $pin_count} {
    error "pins.tcl: $pin_count ports for [llength $slots] slots"
}
puts "pins: $pin_count ports on [llength $slots] slots of the south edge"

# placement, spread evenly over the slots
set pin_x {}
set index 0
foreach {name group} $ordered {
    lassign [lindex $slots [expr {int($index * double([llength $slots]) / $pin_count)}]] layer x
    if {$layer eq "M5"} {
        set size {0.024 0.192}
    } else {
        set size {0.018 0.144}
    }
    place_pin -pin_name $name -layer $layer -location [list $x [expr {[lindex $size 1] / 2}]] -pin_size $size
    dict lappend pin_x $group $x
    incr index
}
