# latest clock arrival at a group's slice clock pins
proc group_arrival {group} {
    set latest 0.0
    foreach slice [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        set arrival [get_property [get_pins u_slice$slice/clk] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}

# delay buffers behind the earlier groups' muxes, until every group is within 6 ps of the latest; with global
# routes, the new buffers are placed and their nets routed before each estimate
proc balance_groups {estimate} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    estimate_parasitics -$estimate
    set arrivals {}
    for {set group 0} {$group < 3} {incr group} {
        lappend arrivals [group_arrival $group]
    }
    set target [tcl::mathfunc::max {*}$arrivals]
    puts [format "balance: group arrivals at the slice clock pins %.1f %.1f %.1f ps" {*}$arrivals]
    for {set group 0} {$group < 3} {incr group} {
        set mux_out [[$block findInst u_gmux$group.u_nand_out] findITerm Y]
        set added 0
        while {$target - [group_arrival $group] > 6.0} {
            if {$added == 60} { error "balance: group $group still early after 60 buffers" }
            if {$estimate eq "global_routing"} { global_route -start_incremental }
            lassign [[$mux_out getInst] getLocation] x y
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [[$mux_out getNet] getName] \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name group${group}_delay -net_name group${group}_delay
            incr added
            if {$estimate eq "global_routing"} {
                detailed_placement
                global_route -end_incremental
            }
            estimate_parasitics -$estimate
        }
        puts [format "balance: group %d arrival %.1f ps after %d delay buffers" $group [group_arrival $group] $added]
    }
    detailed_placement
}
