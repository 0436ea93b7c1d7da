# fabric order of the south edge, west to east, with bit 0 of each bus to the west
set stream_fields {data valid ready}
set write_fields {data addr strb valid ready}
set query_fields {req_valid req_ready req_slice req_op req_arg req_tag rsp_valid rsp_ready rsp_tag rsp_data rsp_err}
set south_order {}
foreach {prefix fields} [list str0_ $stream_fields str1_ $stream_fields str2_ $stream_fields \
        wp0_ $write_fields wp1_ $write_fields wp2_ $write_fields wp3_ $write_fields \
        str3_ $stream_fields str4_ $stream_fields str5_ $stream_fields q_ $query_fields] {
    foreach field $fields {
        lappend south_order $prefix$field
    }
}
set west_order {clk scan_clk rst_n test_mode scan_en scan_in scan_out}

proc port_bits {base} {
    set bits {}
    foreach port [get_ports -quiet $base] {
        set name [get_full_name $port]
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend bits [list $index $name]
    }
    if {![llength $bits]} { error "no port $base" }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set south_pins {}
foreach base $south_order { lappend south_pins {*}[port_bits $base] }
set west_pins {}
foreach base $west_order { lappend west_pins {*}[port_bits $base] }
set placed [llength [concat $south_pins $west_pins]]
set all_ports [llength [get_ports *]]
if {$placed != $all_ports} { error "pin order holds $placed of $all_ports ports" }

# south slots: M5 and M7, every third track
set slots {}
set pin_depth 0.6
foreach {layer offset pitch} {M5 0.012 0.048 M7 0.016 0.064} {
    set step [expr {3 * $pitch}]
    for {set x [expr {$offset + $step * ceil((1.0 - $offset) / $step)}]} {$x < $die_width - 1.0} {set x [expr {$x + $step}]} {
        lappend slots [list [format %.3f $x] $layer]
    }
}
set slots [lsort -real -index 0 $slots]
set slot_count [llength $slots]
set pin_count [llength $south_pins]
puts [format "south edge: %d pins on %d slots (%.1f%%)" $pin_count $slot_count [expr {100.0 * $pin_count / $slot_count}]]
if {$pin_count > $slot_count} { error "the south edge has too few slots" }

# west slots: M4, every sixth track from the strip's foot
set west_step [expr {6 * 0.048}]
set west_start [expr {0.012 + 0.048 * ceil(2.0 / 0.048)}]
if {$west_start + $west_step * [llength $west_pins] > $south} { error "the west pins do not fit beside the strip" }

set pin_file [open $::env(PIN_ORDER) w]
puts $pin_file [format "# south edge %d pins on %d slots, M5 and M7 every third track" $pin_count $slot_count]
puts $pin_file "# pin edge layer x_um y_um"
set widths {M4 0.024 M5 0.024 M7 0.032}
for {set i 0} {$i < $pin_count} {incr i} {
    set name [lindex $south_pins $i]
    lassign [lindex $slots [expr {$i * $slot_count / $pin_count}]] x layer
    set y [expr {$pin_depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list [dict get $widths $layer] $pin_depth]
    puts $pin_file [format "%s south %s %.3f %.3f" $name $layer $x $y]
}
for {set i 0} {$i < [llength $west_pins]} {incr i} {
    set name [lindex $west_pins $i]
    set y [expr {$west_start + $i * $west_step}]
    set x [expr {$pin_depth / 2}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_depth 0.024]
    puts $pin_file [format "%s west M4 %.3f %.3f" $name $x $y]
}
close $pin_file
