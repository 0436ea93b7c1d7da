# detailed routing, called again while violations are left, because a further call goes on from the wires of the last
proc route_clean {report {calls 3}} {
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -output_drc $report -droute_time_limit 600 -verbose 1
        set channel [open $report]
        set count [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        puts "route: $count violations after call $call"
        if {$count == 0} {
            break
        }
    }
    return $count
}
