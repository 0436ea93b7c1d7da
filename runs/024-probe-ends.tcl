# run 024: per-end slacks and clock arrivals at the registers behind wp*_ready and q_rsp_ready, one mode a session
# run in the layout tool with the top's stage environment (as make's report targets set it), DESIGN_DB a routed
# stage's database with its SPEF beside it, FLOW_SDC the mode's constraints and OUT the table to write
source flow/common/platform.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner [file rootname $::env(DESIGN_DB)].spef }
set out [open $::env(OUT) w]
set ports [get_ports {wp*_ready q_rsp_ready}]
foreach port $ports {
    set pname [get_full_name $port]
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set name [get_full_name $pin]
        if {![string match */D $name]} continue
        set inst [file dirname $name]
        regsub {/D$} $name {} inst
        set smax [get_property $pin slack_max]
        set smin [get_property $pin slack_min]
        set ck [get_pins -quiet $inst/CLK]
        set arr [expr {$ck eq "" ? "nan" : [get_property $ck arrival_max_rise]}]
        set dmax [get_property $pin arrival_max_rise]
        set dmin [get_property $pin arrival_min_rise]
        puts $out "$pname\t$name\t$smax\t$smin\t$arr\t$dmax\t$dmin"
    }
}
close $out
puts "worst [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
