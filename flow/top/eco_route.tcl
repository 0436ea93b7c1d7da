# shared by the routed ECO stages: new cells are legalized with every other cell held where it stands, and the wires
# at the pins of new and changed cells are routed again

namespace eval eco {}

# master of every instance, taken before a repair, so that the cells it adds can be told apart
proc eco::masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# legalizes the cells that are not in MASTERS and the CHANGED instances, which may have grown, routes again the nets
# at their pins and the nets named in NETS, and fills the rows; returns the added instances
proc eco::place_and_route {masters changed nets drc_report antenna_report} {
    set block [ord::get_db_block]
    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend added $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set routed {}
    foreach inst [concat $changed $added] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend routed $net }
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend routed $net }
    }
    foreach net $routed {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_clean $drc_report
    check_antennas -report_file $antenna_report
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    return $added
}

# the reports of a stage that changed nothing are the input's, dated now so that they follow the stage's input
proc eco::keep_reports {drc_from antenna_from drc_report antenna_report} {
    file copy -force $drc_from $drc_report
    file copy -force $antenna_from $antenna_report
    file mtime $drc_report [clock seconds]
    file mtime $antenna_report [clock seconds]
}

# hold cells that hold no longer needs
# Hold is repaired on estimated wires and in steps of whole cells, so a path that misses setup can keep more delay
# than its fast-corner hold slack needs. Such cells (delay cells and the buffers that hold repair adds), the worst
# setup first, are taken out where the hold slack beyond the cell exceeds the cell's own fast delay by MARGIN;
# delay cells otherwise step down through the smaller ones to a plain buffer, which is as fast at the fast corner
# and faster at the slow one, while the hold slack stays over MARGIN. The timing is updated after each change. Returns the names of the nets that removals leave and
# the instances that changed cell, for legalizing and routing.
proc eco::trim_hold_cells {margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || ![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_} [[$inst getMaster] getName]]} continue
        set setup [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$setup eq "" || $setup >= 0} continue
        lappend candidates [list $setup [$inst getName]]
    }
    set nets {}
    set changed {}
    set removed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        set name [lindex $candidate 1]
        set out [get_pins $name/Y]
        set in [get_pins $name/A]
        set setup [get_property $out slack_max]
        set hold [get_property $out slack_min]
        if {$setup eq "" || $hold eq "" || $setup >= 0} continue
        set delay 0.0
        foreach edge {rise fall} {
            set delay [expr {max($delay, [get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge])}]
        }
        set inst [$block findInst $name]
        if {$hold - $delay >= $margin} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [[$iterm getNet] getName] }
            }
            remove_buffers [get_cells $name]
            incr removed
            continue
        }
        regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> cell vt
        if {[lsearch $steps $cell] < 0} continue
        set kept [$inst getMaster]
        foreach step [lrange $steps [expr {[lsearch $steps $cell] + 1}] end] {
            set master [$db findMaster ${step}_ASAP7_75t_$vt]
            if {$master eq "NULL"} break
            $inst swapMaster $master
            set hold [get_property [get_pins $name/Y] slack_min]
            if {$hold eq "" || $hold < $margin} {
                $inst swapMaster $kept
                break
            }
            set kept $master
            dict set changed $name $inst
        }
    }
    puts [format "eco: of %d hold cells on paths that miss setup, %d taken out and %d made faster, slack %.1f ps setup, %.1f ps hold" \
        [llength $candidates] $removed [dict size $changed] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    return [list [lsort -unique $nets] [dict values $changed]]
}

# nets from the data inputs that have port budgets to the first registers behind them
proc eco::port_input_nets {} {
    set ports [get_ports {str*_data[*] str*_valid wp*_ready q_req_valid q_req_slice[*] q_req_op[*] q_req_arg[*] \
        q_req_tag[*] q_rsp_ready}]
    set names {}
    foreach port $ports {
        dict set names [get_full_name $port] 1
    }
    foreach pin [get_fanout -from $ports -flat] {
        if {[catch {get_nets -of_objects $pin} net] || $net eq ""} continue
        dict set names [get_full_name $net] 1
    }
    return $names
}

# hold repair with MARGIN on the nets named in OPEN alone, every other net and every cell kept as it is
# The sign-off times a port path from a register at the mean clock arrival, chosen and timed at the fast corner
# alone and on its own extraction, where the stages time both corners together on theirs. On layout G4b that took
# the stream inputs' hold at FF from -1.8 ps in the flow's report to -7.6 ps in func mode (-4.6 ps with the sign-off's
# extraction in the flow's timing), and capture mode, timed from scan_clk's mean arrival, was 4.5 ps worse again at
# the same register (-12.1 ps, run 019). The func-mode ECO gives the ports' nets a margin that covers both gaps; the
# capture-mode ECO leaves them alone, since its setup checks have ten periods and would let it slow func paths.
# The repair keeps setup: on layout G6 it found 5,779 port ends under the margin and could pad only 10 of them
# without a setup miss (run 020), so most port paths have no window left for the margin.
proc eco::repair_hold_on {open margin} {
    set block [ord::get_db_block]
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $open [$net getName]]} {
            $net setDoNotTouch 1
            incr kept
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { $inst setDoNotTouch 1 }
    }
    puts "eco: hold repair with a margin of $margin ps on [expr {[llength [$block getNets]] - $kept}] nets"
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin $margin -skip_cell_moves
    set_dont_use {HB*xp67_ASAP7*}
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
}
