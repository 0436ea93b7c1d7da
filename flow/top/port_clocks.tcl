# registers on the port paths of the data interfaces, by a walk through the logic from the ports
proc port_registers {} {
    set block [ord::get_db_block]
    # the asynchronous-clear flops of the port handshakes end the walk as the others do
    set sequential {^(SDFH|DFFH|DFFASRH|DLL)}
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(str[0-5]_|wp[0-3]_|q_|scan_in|scan_out)} $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set seen [dict create]
        set nets [list $net]
        if {[$bterm getIoType] eq "INPUT"} {
            # forward to the first registers
            while {[llength $nets]} {
                set next {}
                foreach current $nets {
                    foreach iterm [$current getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        set master [[$inst getMaster] getName]
                        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
                        dict set seen $inst 1
                        if {[regexp $sequential $master]} {
                            dict set registers [$inst getName] $inst
                            continue
                        }
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
                set nets $next
            }
        } else {
            # back to the last registers
            while {[llength $nets]} {
                set next {}
                foreach current $nets {
                    foreach iterm [$current getITerms] {
                        if {![$iterm isOutputSignal]} continue
                        set inst [$iterm getInst]
                        set master [[$inst getMaster] getName]
                        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
                        dict set seen $inst 1
                        if {[regexp $sequential $master]} {
                            dict set registers [$inst getName] $inst
                            continue
                        }
                        foreach in [$inst getITerms] {
                            if {[$in isInputSignal] && [$in getNet] ne "NULL" && ![[$in getNet] isSpecial]} { lappend next [$in getNet] }
                        }
                    }
                }
                set nets $next
            }
        }
    }
    return [dict values $registers]
}

# mean late arrival of clk at the top's registers, as the slow corner's timing gives it
proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDFH|DFFH|DFFASRH)} [[$inst getMaster] getName]] || [regexp {^u_(scan_ports|stagger)\.} [$inst getName]]} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / $count}
}

# port registers on the mean clock arrival
# the port budgets count from the mean clock arrival at the registers, and the clocks check holds the port
# registers within 30 ps of it; a chain of delay buffers ahead of each early leaf's port registers brings them within
# 15 ps. The scan port registers on scan_clk are held to the mean of clk, because in capture mode scan_clk reaches
# the other registers through the group muxes and trees as clk does.
proc align_port_registers {estimate} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    estimate_parasitics -$estimate
    set mean [mean_register_arrival]
    # in capture mode scan_clk reaches the registers through the muxes' scan inputs, later than clk through their
    # func inputs by this much
    set scan_offset [expr {[get_property [get_pins u_gmux0.u_nand_capture/A] arrival_max_rise] \
        - [get_property [get_pins u_gmux0.u_nand_fsel/A] arrival_max_rise]}]
    puts [format "ports: scan_clk reaches the group muxes %.1f ps after clk" $scan_offset]
    set groups [dict create]
    set count 0
    foreach inst [port_registers] {
        set clock [$inst findITerm CLK]
        set pin [get_pins [$inst getName]/CLK]
        set arrival [get_property $pin arrival_max_rise]
        set target [expr {[string match u_scan_ports.* [$inst getName]] ? $mean + $scan_offset : $mean}]
        incr count
        if {$target - $arrival > 15.0} {
            dict lappend groups [[$clock getNet] getName] [list $inst $arrival $target]
        }
    }
    puts [format "ports: %d port registers, mean clock arrival %.1f ps, %d leaf nets with early ones" \
        $count $mean [dict size $groups]]
    set added 0
    dict for {net members} $groups {
        set arrivals [lmap member $members { lindex $member 1 }]
        set targets [lmap member $members { lindex $member 2 }]
        set early [expr {([tcl::mathop::+ {*}$targets] - [tcl::mathop::+ {*}$arrivals]) / [llength $arrivals]}]
        set buffers [expr {max(1, int(round($early / 20.0)))}]
        set xs [lmap member $members { lindex [[lindex $member 0] getLocation] 0 }]
        set ys [lmap member $members { lindex [[lindex $member 0] getLocation] 1 }]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($micron)}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($micron)}]]
        set pins [lmap member $members { get_pins [[lindex $member 0] getName]/CLK }]
        for {set i 0} {$i < $buffers} {incr i} {
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location $location \
                -buffer_name port_clock_delay -net_name port_clock_delay -load_pins_on_diff_nets
            incr added
        }
    }
    puts "ports: $added delay buffers ahead of port registers"
    detailed_placement
    estimate_parasitics -$estimate
    set spread {}
    set mean [mean_register_arrival]
    foreach inst [port_registers] {
        set target [expr {[string match u_scan_ports.* [$inst getName]] ? $mean + $scan_offset : $mean}]
        lappend spread [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $target}]
    }
    puts [format "ports: port registers from %.1f to %.1f ps of the mean" [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}
