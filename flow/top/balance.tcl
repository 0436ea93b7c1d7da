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

# scan_clk's lead over clk at a group's mux: the arrival at the capture input less that at the func input
proc capture_lead {group} {
    expr {[get_property [get_pins u_gmux$group.u_nand_capture/A] arrival_max_rise] \
        - [get_property [get_pins u_gmux$group.u_nand_fsel/A] arrival_max_rise]}
}

# scan_clk at the group muxes
# In capture mode scan_clk takes the muxes' capture inputs where clk takes their func inputs, and the groups behind
# the muxes are balanced for clk. The scan_clk tree is built towards the registers behind the muxes and reached the
# three capture inputs up to 110 ps apart (layout G2), so paths between the groups missed hold in capture mode
# alone. Delay buffers ahead of the earlier capture inputs bring each group's lead of scan_clk over clk to the
# largest, within half the last buffer's delay (about 25 ps a buffer).
proc balance_capture_inputs {estimate} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    estimate_parasitics -$estimate
    set leads {}
    for {set group 0} {$group < 3} {incr group} {
        lappend leads [capture_lead $group]
    }
    set target [tcl::mathfunc::max {*}$leads]
    puts [format "balance: scan_clk leads clk at the muxes by %.1f %.1f %.1f ps" {*}$leads]
    for {set group 0} {$group < 3} {incr group} {
        set input u_gmux$group.u_nand_capture/A
        set added 0
        set step 25.0
        while {$target - [capture_lead $group] > $step / 2} {
            set before [capture_lead $group]
            if {$added == 30} { error "balance: scan_clk at group $group still early after 30 buffers" }
            if {$estimate eq "global_routing"} { global_route -start_incremental }
            lassign [[$block findInst u_gmux$group.u_nand_capture] getLocation] x y
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $input] \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name capture${group}_delay -net_name capture${group}_delay
            incr added
            if {$estimate eq "global_routing"} {
                detailed_placement
                global_route -end_incremental
            }
            estimate_parasitics -$estimate
            set step [expr {[capture_lead $group] - $before}]
        }
        puts [format "balance: group %d scan_clk lead %.1f ps after %d delay buffers" $group [capture_lead $group] $added]
    }
    detailed_placement
}
