# port registers' clock arrival and clock-pin slew at the top, one corner a session
# It stands in for the part of the sign-off command's clocks check that this machine cannot finish at the top (the
# command's SDC audit, which lists the port registers, runs for six to ten hours a mode there; signoff/pending):
# each register on a path from or to a port with a budget must see the clock within PORT_PCT percent of the period
# or PORT_PS of the mean arrival over the clock's registers, whichever is wider, and at the typical corner no
# register's clock pin may see a slew over SLEW_PS. The mean is the one that the SDC's port budgets count from
# (the sign-off command's SDC helper, which the SDC sources), so the slices, read from their Liberty views as in
# sign-off, are not in it.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set tag "port_clocks $corner"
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

foreach name {LIB_FILES DESIGN TOP_NETLIST TOP_SPEF SDC CORNER CLOCK PORTS PORT_PCT PORT_PS SLEW_PS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}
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
step "linking the netlist" {
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(DESIGN)
}
step "reading $::env(TOP_SPEF)" { read_spef $::env(TOP_SPEF) }
set ::clock_tree_built 1
step "reading $::env(SDC)" { source $::env(SDC) }
set_propagated_clock [all_clocks]

# latencies and their mean, as the SDC's budgets count them
step "measuring $::env(CLOCK)" {
    set found [::clock_arrival::sinks $::env(CLOCK)]
}
if {[dict size $found] != 1} {
    stop "$::env(CLOCK) reaches no register, or more than one corner is loaded"
}
set ps [sta::time_sta_ui 1e-12]
set latencies {}
dict for {pin latency} [lindex $found 1] { dict set latencies [get_full_name $pin] [expr {$latency / $ps}] }
set mean [::clock_arrival::mean $latencies]
set period [expr {[get_property [get_clocks $::env(CLOCK)] period] / $ps}]
set limit [expr {max($::env(PORT_PCT) / 100.0 * $period, $::env(PORT_PS))}]

# registers on paths from and to the ports with budgets
set ports [get_ports -quiet $::env(PORTS)]
if {![llength $ports]} { stop "no port matches $::env(PORTS)" }
set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set registers {}
# a name without a hierarchy divider is a port
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pins $instance]} continue
    foreach clock_pin [dict get $clock_pins $instance] { dict set registers $clock_pin 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set registers [get_full_name $pin] 1
}
set measured {}
dict for {pin latency} $latencies {
    if {[dict exists $registers $pin]} { dict set measured $pin $latency }
}
if {![dict size $measured]} { stop "no register on a path of $::env(PORTS) is clocked by $::env(CLOCK)" }

set worst_pin ""
set worst 0.0
set over 0
dict for {pin latency} $measured {
    set off [expr {abs($latency - $mean)}]
    if {$off > $worst} { set worst $off; set worst_pin $pin }
    if {$off > $limit} { incr over }
}
result port_registers [expr {$over == 0}] [format "%d of %d port registers of %s more than %.1f ps from the mean arrival %.1f ps; worst %.1f ps at %s" \
    $over [dict size $measured] $::env(CLOCK) $limit $mean $worst $worst_pin]

# clock-pin slew, judged at the typical corner only
if {$corner eq "TT"} {
    set worst_slew 0.0
    set slew_pin ""
    set slow 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) / $ps}]
        if {$slew > $worst_slew} { set worst_slew $slew; set slew_pin [get_full_name $pin] }
        if {$slew > $::env(SLEW_PS)} { incr slow }
    }
    if {$slew_pin eq ""} { stop "no register clock pin has a slew" }
    result clock_slew [expr {$slow == 0}] [format "%d register clock pins over %s ps; worst %.1f ps at %s" $slow $::env(SLEW_PS) $worst_slew $slew_pin]
}

puts "$tag: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
