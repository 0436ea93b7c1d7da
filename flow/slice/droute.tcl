# detailed routing, called again while violations are left, because a further call goes on from the wires of the last
# ITERATIONS bounds each call's optimization iterations, one number a call. The bounds are counts, not wall time,
# so that a route comes out the same on a slower or busier machine.
proc route_clean {report {iterations {64 64 64}}} {
    set call 0
    foreach bound $iterations {
        incr call
        detailed_route -output_drc $report -droute_end_iter $bound -verbose 1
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
