# The probe of run 021: how long the open timer takes to search from one port of the top, as the sign-off command's
# SDC audit does for every port. Run in openroad (not laypnr) from the project's root on a sign-off folder's views:
#   VIEWS=build/signoff/NAME MODE=func CORNER=SS openroad -no_init -exit runs/021-port-search-probe.tcl
# It reads the libraries that the sign-off run listed for the corner (its timing/MODE/CORNER/sta.tcl), the layout
# and parasitics that the run wrote, and the mode's SDC, then times find_timing_paths -from each of twelve ports
# spread over the sorted port list, twice.
set views $::env(VIEWS)
set session [open $views/timing/$::env(MODE)/$::env(CORNER)/sta.tcl]
set libs {}
foreach line [split [read $session] \n] {
    if {[regexp {^set ::so::libs \[(.*)\]$} $line -> value]} { set libs [eval $value] }
}
close $session
if {![llength $libs]} { error "no library list in $views/timing/$::env(MODE)/$::env(CORNER)/sta.tcl" }
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $views/layout/final.odb
set spef $views/parasitics/$::env(CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
source constraints/bochnia_rid.$::env(MODE).sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set start [clock milliseconds]
report_wns
puts "full timing [expr {[clock milliseconds] - $start}] ms"
set names [lsort [lmap port [get_ports *] { get_full_name $port }]]
set picked [lmap at {0 500 1000 1500 2000 2500 3000 3500 4000 4500 5000 5400} { lindex $names $at }]
foreach pass {A B} {
    foreach name $picked {
        set start [clock milliseconds]
        set ends [find_timing_paths -path_delay min_max -from [get_ports $name]]
        puts "$pass $name [llength $ends] paths [expr {[clock milliseconds] - $start}] ms"
    }
}
