set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set tag "flat_timing $mode $corner"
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
foreach name {LIB_FILES DESIGN TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SLICE_INSTANCES SDC MODE CORNER REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
if {$corner ni {SS FF}} {
    stop "CORNER is $corner, not SS or FF"
}
set files [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SDC)]
# the top's own wires go unannotated only on request, for trials before the top is extracted
set top_spef $::env(TOP_SPEF)
if {$top_spef ne "none"} {
    lappend files $top_spef
}
foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "$file is missing or empty"
    }
}

# design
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
    set inside [llength [get_cells -quiet $instance/*]]
    if {$inside == 0} {
        stop "$instance has no cells inside, so the slice netlist did not replace its view"
    }
}
puts "design: [llength [get_cells *]] top instances, [llength [get_cells [lindex $slices 0]/*]] in each of [llength $slices] slices"

# parasitics
if {$top_spef ne "none"} {
    step "reading $top_spef" { read_spef $top_spef }
}
foreach instance $slices {
    step "reading $::env(SLICE_SPEF) into $instance" { read_spef -path $instance $::env(SLICE_SPEF) }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "the parasitic annotation report could not be read"
}

# drivers of dangling nets and tie cells need no parasitics, and a name that cannot be found counts as missing
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Found|\[)} $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend missing $name
        continue
    }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
        lappend missing $name
    }
}
set annotated_note [expr {$top_spef eq "none" ? "top nets without parasitics (trial)" : "top nets from $top_spef"}]
puts "parasitics: $annotated_note, $unannotated drivers unannotated, [llength $missing] of them with loads"
if {$top_spef ne "none"} {
    result parasitics [expr {![llength $missing]}] [format "%d drivers with loads unannotated%s" [llength $missing] \
        [expr {[llength $missing] ? ", such as [join [lrange $missing 0 4] {, }]" : ""}]]
}

# constraints
set ::clock_tree_built 1
step "reading $::env(SDC)" { read_sdc $::env(SDC) }
set_propagated_clock [all_clocks]
# the top's SDC names no SRAM, so the slices' 10% derate on their typical view is added here
set sram_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
if {![llength $sram_cells]} {
    stop "no SRAM cells in the libraries"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# setup at SS, hold at both corners
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set boundary [get_pins -quiet [lmap instance $slices { string cat $instance /* }]]
if {![llength $boundary]} {
    stop "the slices have no boundary pins"
}

proc level {name} {
    foreach instance $::slices {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return top
}

set report [open $::env(REPORT) w]
puts $report "$tag, $annotated_note"
foreach side $sides {
    set label [dict get {max setup min hold} $side]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set violators [llength [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]]
    result $label [expr {$worst >= 0}] [format "worst %.1f ps, total %.1f ps, %d failing endpoints" $worst $total $violators]

    # paths into, out of and between the slices
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $crossing { list [get_property $end slack] $end }]]
    foreach entry [lrange $ranked 0 4] {
        lassign $entry slack path
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts [format "crossing %s: %.1f ps, %s (%s) to %s (%s)" $label $slack $from [level $from] $to [level $to]]
    }
    if {[llength $ranked]} {
        set slack [lindex $ranked 0 0]
        result ${label}_crossing [expr {$slack >= 0}] [format "worst %.1f ps among the %d worst paths through slice pins" $slack [llength $ranked]]
    } else {
        result ${label}_crossing 0 "no timed path crosses a slice boundary"
    }
    puts $report "\n$label, worst paths through slice pins"
    with_output_to_variable text { report_checks -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 }
    puts $report $text
    puts $report "\n$label, worst paths"
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 1 }
    puts $report $text
}
close $report

puts "$tag: $passed passed, $failed failed[expr {$top_spef eq "none" ? ", trial with top nets unannotated" : ""}]"
exit [expr {$failed > 0}]
