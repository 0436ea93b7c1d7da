namespace eval scan {
    variable flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
    variable twin_pattern {SDFHx\1_ASAP7_75t_\2}
    variable scan_pattern {^SDFHx[1-4]_ASAP7_75t_}
    variable latch_master DLLx1_ASAP7_75t_R
}

proc scan::twin_name {master} {
    variable flop_pattern
    variable twin_pattern
    if {![regexp $flop_pattern $master]} {
        return ""
    }
    regsub $flop_pattern $master $twin_pattern
}

proc scan::excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# swap each flop for its scan twin, with SE on the enable and SI left open until stitching
proc scan::swap_flops {args} {
    set options [dict merge {-exclude {}} $args]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm [dict get $options -enable]] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set twin [twin_name [[$inst getMaster] getName]]
        if {$twin eq "" || [excluded $name [dict get $options -exclude]]} continue
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set placed [$inst isPlaced]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        if {$placed} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped for their scan twins"
    return $swapped
}

proc scan::new_net {block name} {
    set base $name
    set count 0
    while {[$block findNet $name] ne "NULL"} {
        set name "${base}_[incr count]"
    }
    odb::dbNet_create $block $name
}

# the net that a port drives or reads, made if the port has none
proc scan::port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $block $port]
        $bterm connect $net
    }
    return $net
}

# take an output port off its tie cell, or whatever drives it, and join it to a net
proc scan::drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne $net} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    set used 0
                    foreach other [$inst getITerms] {
                        if {![$other isSpecial] && [$other getNet] ne "NULL"} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $inst
                    }
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc scan::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitch placement-ordered chains of equal length
# the flops are cut by x into one strip a chain, and each chain climbs the west half of its strip and
# comes down the east half, so that both its ends lie near the south edge where the scan ports are
proc scan::stitch_chains {args} {
    variable scan_pattern
    variable latch_master
    set options [dict merge {-exclude {}} $args]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set inputs [dict get $options -scan_in]
    set outputs [dict get $options -scan_out]
    set count [llength $inputs]
    if {[llength $outputs] != $count} {
        error "scan: [llength $inputs] scan inputs and [llength $outputs] scan outputs"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp $scan_pattern [[$inst getMaster] getName]]} continue
        if {[excluded [$inst getName] [dict get $options -exclude]]} continue
        lassign [center $inst] x y
        lappend flops [list $x $y [$inst getName] $inst]
    }
    set total [llength $flops]
    if {$total < $count} {
        error "scan: $total scan flops for $count chains"
    }
    set flops [lsort -integer -index 0 [lsort -dictionary -index 2 $flops]]

    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set strip [lrange $flops $start [expr {$end - 1}]]
        set half [expr {([llength $strip] + 1) / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        lappend chains [lmap flop [concat $up $down] { lindex $flop 3 }]
        set start $end
    }

    set latches 0
    set latch [$db findMaster $latch_master]
    for {set chain 0} {$chain < $count} {incr chain} {
        set previous [port_net $block [lindex $inputs $chain]]
        set previous_clock ""
        foreach inst [lindex $chains $chain] {
            set clock [[$inst findITerm CLK] getNet]
            # a lockup latch on the launching flop's clock holds the bit through the high phase where the chain changes clock branch
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set name "scan_lockup_${chain}_[incr latches]"
                set lockup [odb::dbInst_create $block $latch $name]
                [$lockup findITerm D] connect $previous
                [$lockup findITerm CLK] connect $previous_clock
                set previous [new_net $block "${name}_q"]
                [$lockup findITerm Q] connect $previous
                lassign [$inst getLocation] x y
                $lockup setLocation $x $y
                $lockup setPlacementStatus PLACED
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [new_net $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
            set previous_clock $clock
        }
        drive_port $block [lindex $outputs $chain] $previous
    }
    global_connect
    puts "scan: $total flops in $count chains, $latches lockup latches"
    return $chains
}

# the next scan element behind a net, searched through buffers and inverters: {kind name} or {}
proc scan::next_element {net output depth} {
    variable scan_pattern
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $output] >= 0} {
        return [list port $output]
    }
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $scan_pattern $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
            return [list latch $inst]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend repeaters $inst
        }
    }
    if {$depth > 0} {
        foreach inst $repeaters {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [next_element [$out getNet] $output [expr {$depth - 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

# the chains as the netlist holds them, traced from each scan input
proc scan::trace_chains {args} {
    set block [ord::get_db_block]
    set report {}
    foreach input [dict get $args -scan_in] output [dict get $args -scan_out] {
        set net [[$block findBTerm $input] getNet]
        set flops {}
        set lockups 0
        set ended ""
        while {$net ne "NULL"} {
            lassign [next_element $net $output 8] kind element
            if {$kind eq "port"} {
                set ended $output
                break
            } elseif {$kind eq "flop"} {
                if {[llength $flops] > 1000000} break
                lappend flops [$element getName]
                set net [[$element findITerm QN] getNet]
            } elseif {$kind eq "latch"} {
                incr lockups
                set net [[$element findITerm Q] getNet]
            } else {
                break
            }
        }
        lappend report [dict create input $input output $output ended $ended length [llength $flops] \
            lockups $lockups first [lindex $flops 0] last [lindex $flops end]]
    }
    return $report
}

proc scan::write_report {file chains} {
    set channel [open $file w]
    puts $channel [format "%-10s %-11s %6s %7s %6s  %s" chain output length lockups ok "first flop / last flop"]
    set lengths {}
    foreach chain $chains {
        set ok [expr {[dict get $chain ended] ne "" ? "yes" : "no"}]
        puts $channel [format "%-10s %-11s %6d %7d %6s  %s / %s" [dict get $chain input] [dict get $chain output] \
            [dict get $chain length] [dict get $chain lockups] $ok [dict get $chain first] [dict get $chain last]]
        lappend lengths [dict get $chain length]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts $channel [format "chains %d, flops %d, lengths %d to %d (spread %.2f%%)" [llength $chains] \
        [tcl::mathop::+ {*}$lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
    close $channel
}
