set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set tag "stagger $corner"
set passed 0
set failed 0

proc result {item ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $::tag $item: $text"
    } else {
        incr ::failed
        puts "FAIL $::tag $item: $text"
    }
}

proc stop {text} {
    puts "FAIL $::tag inputs: $text"
    puts "$::tag: $::passed passed, [expr {$::failed + 1}] failed, stopped at the inputs"
    exit 1
}

# inputs
foreach name {LIB_FILES DESIGN TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SLICE_INSTANCES SDC CORNER} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
set files [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SDC)]
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}

# design and parasitics
proc step {text script} {
    if {[catch {uplevel 1 $script} message]} {
        stop "$text: [string trim $message]"
    }
}
step "reading the libraries" {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
step "linking the netlists" {
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(SLICE_NETLIST)
    link_design $::env(DESIGN)
}
set slices $::env(SLICE_INSTANCES)
foreach instance $slices {
    if {![llength [get_cells -quiet $instance/*]]} {
        stop "$instance has no cells inside, so the slice netlist did not replace its view"
    }
}
step "reading $::env(TOP_SPEF)" { read_spef $::env(TOP_SPEF) }
foreach instance $slices {
    step "reading $::env(SLICE_SPEF) into $instance" { read_spef -path $instance $::env(SLICE_SPEF) }
}

# shift constraints
set ::clock_tree_built 1
step "reading $::env(SDC)" { read_sdc $::env(SDC) }
set_propagated_clock [all_clocks]

proc level {name} {
    foreach instance $::slices {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return top
}

# arrival of each group's rising edge at its flops, midway between early and late so that the derates cancel
proc arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set groups {shift_g0 shift_g1 shift_g2}
foreach clock $groups {
    if {![llength [get_clocks -quiet $clock]]} {
        stop "$::env(SDC) defines no clock $clock"
    }
}
# the arrivals are read once the timing is up to date
worst_slack -max
set arrival {}
foreach clock $groups {
    set pins [arrivals $clock]
    if {![dict size $pins]} {
        stop "no flop is clocked by $clock"
    }
    set levels {}
    dict for {pin time} $pins {
        dict incr levels [level $pin]
    }
    set times [dict values $pins]
    puts [format "%s: %d flops (%s), arrival %.1f to %.1f ps, mean %.1f ps" $clock [dict size $pins] \
        [join [lmap {name count} $levels { string cat $name " " $count }] ", "] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    dict set arrival $clock $pins
}

# offsets against group 0, by flop and by the farthest pair
set reference [dict values [dict get $arrival shift_g0]]
set reference_mean [mean $reference]
set reference_early [tcl::mathfunc::min {*}$reference]
set reference_late [tcl::mathfunc::max {*}$reference]
foreach {clock target} {shift_g1 2500.0 shift_g2 5000.0} {
    set low [expr {0.9 * $target}]
    set high [expr {1.1 * $target}]
    set pins [dict get $arrival $clock]
    set offsets [lmap time [dict values $pins] { expr {$time - $reference_mean} }]
    set nearest [expr {[tcl::mathfunc::min {*}[dict values $pins]] - $reference_late}]
    set farthest [expr {[tcl::mathfunc::max {*}[dict values $pins]] - $reference_early}]
    set outside 0
    dict for {pin time} $pins {
        if {$time - $reference_late < $low || $time - $reference_early > $high} { incr outside }
    }
    result $clock [expr {$outside == 0}] [format \
        "offset against the group 0 mean %.1f to %.1f ps, mean %.1f ps; against every group 0 flop %.1f to %.1f ps; %d of %d flops outside %.0f to %.0f ps" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets] $nearest $farthest \
        $outside [dict size $pins] $low $high]
}

puts "$tag: $passed passed, $failed failed"
exit [expr {$failed > 0}]
