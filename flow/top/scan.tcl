# the first cell that is no buffer or inverter behind a net, or the input port that drives it
proc top_scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# placement order: equal shares by x, each taken row by row, turning at the end of each row
proc top_scan_order {flops count} {
    set block [ord::get_db_block]
    set row_height [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
    set located [lsort -integer -index 0 [lmap inst $flops { list {*}[scan::center $inst] $inst }]]
    set total [llength $located]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set share [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set rows [dict create]
        foreach item $share { dict lappend rows [expr {[lindex $item 1] / $row_height}] $item }
        set order {}
        set turn 0
        foreach key [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 0 [dict get $rows $key]]
            if {[incr turn] % 2 == 0} { set items [lreverse $items] }
            lappend order {*}[lmap item $items { lindex $item 2 }]
        }
        # a chain never ends on a synchronizer's first stage
        if {[string match *u_sync.meta* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        lappend chains $order
    }
    return $chains
}

# chains between the scan port registers: scan_in register, placement-ordered flops, scan_out register
proc top_scan_stitch {count report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp $scan::scan_pattern [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set latch [[ord::get_db] findMaster $scan::latch_master]
    set channel [open $report w]
    puts $channel [format "%-6s %6s %7s  %s" chain length lockups "first flop / last flop"]
    set lengths {}
    set lockups 0
    set chain 0
    foreach order [top_scan_order $flops $count] {
        set tail [top_scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$tail eq "" || [$tail findITerm D] eq "NULL"} { error "scan: no register drives scan_out\[$chain\]" }

        # the chain ends on the input of the scan_en gate ahead of the scan_out register
        set gate [top_scan_source [[$tail findITerm D] getNet]]
        set end_pin ""
        set head ""
        if {[string match *dbInst* $gate] && [$gate findITerm D] eq "NULL"} {
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
                set source [top_scan_source [$iterm getNet]]
                if {[string match *dbInst* $source] && [$source findITerm D] ne "NULL"} {
                    set end_pin $iterm
                    set head $source
                }
            }
        }
        if {$end_pin eq "" || [top_scan_source [[$head findITerm D] getNet]] ne "scan_in\[$chain\]"} {
            error "scan: the scan_out\[$chain\] register is not fed from the scan_in\[$chain\] register through the scan_en gate"
        }
        set data [$end_pin getNet]
        $end_pin disconnect
        set previous ""
        set count_lockups 0
        foreach inst $order {
            if {$previous ne "" && [top_scan_source [[$inst findITerm CLK] getNet]] ne [top_scan_source [[$previous findITerm CLK] getNet]]} {
                # a lockup latch on the launching flop's clock holds the bit through the high phase where the chain changes clock branch
                set name "scan_lockup_${chain}_[incr count_lockups]"
                set lockup [odb::dbInst_create $block $latch $name]
                [$lockup findITerm D] connect $data
                [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set data [scan::new_net $block "${name}_q"]
                [$lockup findITerm Q] connect $data
                $lockup setLocation {*}[$inst getLocation]
                $lockup setPlacementStatus PLACED
            }
            [$inst findITerm SI] connect $data
            set data [[$inst findITerm QN] getNet]
            if {$data eq "NULL"} {
                set data [scan::new_net $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $data
            }
            set previous $inst
        }
        $end_pin connect $data
        puts $channel [format "%-6d %6d %7d  %s / %s" $chain [llength $order] $count_lockups \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        lappend lengths [llength $order]
        incr lockups $count_lockups
        incr chain
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts $channel [format "chains %d, flops %d, lengths %d to %d (spread %.2f%%), lockup latches %d" $count \
        [llength $flops] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
    close $channel
    global_connect
    puts "scan: [llength $flops] flops in $count chains, $lockups lockup latches"
}
