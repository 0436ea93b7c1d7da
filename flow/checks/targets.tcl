read_db $::env(DESIGN_DB)

set level $::env(LEVEL)
set stage $::env(STAGE)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [$db getTech]
set failed 0
set passed 0

proc result {item ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $::level $item: $text"
    } else {
        incr ::failed
        puts "FAIL $::level $item: $text"
    }
}

proc um {value} {
    expr {double($value) / $::micron}
}

proc area {box} {
    expr {double([$box dx]) * [$box dy] / $::micron / $::micron}
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# a value that the level's flow scripts set, so that the check follows the flow
proc flow_setting {files pattern} {
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp -line $pattern $text -> value]} {
            return $value
        }
    }
    return ""
}

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    $layer getRoutingLevel
}

set flow_scripts [glob -nocomplain flow/common/*.tcl flow/$level/*.tcl]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [area $core]
set cell_area 0.0
set tap_area 0.0
set filler_area 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        set tap_area [expr {$tap_area + [area $box]}]
    } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
        set filler_area [expr {$filler_area + [area $box]}]
    } else {
        set cell_area [expr {$cell_area + [area $box]}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
}

# utilization
if {$level eq "slice"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set figures [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2, taps %.1f um2 and fillers %.1f um2 left out)" \
        $utilization $cell_area $macro_area $core_area $tap_area $filler_area]
    if {$stage eq "floorplan"} {
        result utilization_start [expr {abs($utilization - 63.0) <= 3.0}] "$figures against 63 +- 3%"
    } else {
        result utilization_$stage 1 "$figures, reported"
    }
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [area [$row getBBox]]}]
    }
    result utilization_$stage [expr {$row_area > 0}] [format "rows %.1f um2, cells and taps %.1f um2, row utilization %.1f%%, reported" \
        $row_area [expr {$cell_area + $tap_area}] [expr {100.0 * ($cell_area + $tap_area) / max($row_area, 1e-9)}]]
}

if {$stage eq "floorplan"} {
    puts "targets $level $stage: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# keep-outs
if {$level eq "slice"} {
    set halo [flow_setting flow/slice/macros.tcl {^\s*set\s+macro_halo\s+([0-9.]+)}]
} else {
    set halo [flow_setting flow/top/floorplan.tcl {^\s*set\s+halo\s+([0-9.]+)}]
}
if {$halo eq "" || ![llength $macros]} {
    result keep_outs 0 "no macro halo found in the flow scripts, or no macros ([llength $macros])"
} else {
    set grow [expr {round($halo * $micron)}]
    set kept {}
    set problems {}
    foreach inst $macros {
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        lappend kept [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]] $inst
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            lappend problems "[$inst getName] leaves the core"
        }
        foreach other $macros {
            if {$other ne $inst && [overlap [box_list [$inst getBBox]] [box_list [$other getBBox]]]} {
                lappend problems "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    set rows_inside 0
    foreach row [$block getRows] {
        set box [box_list [$row getBBox]]
        foreach {zone inst} $kept {
            if {[overlap $box $zone]} {
                incr rows_inside
                if {$rows_inside <= 5} { lappend problems "row [$row getName] inside the keep-out of [$inst getName]" }
            }
        }
    }
    set cells_inside 0
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [box_list [$inst getBBox]]
        foreach {zone macro} $kept {
            if {[overlap $box $zone]} {
                incr cells_inside
                if {$cells_inside <= 5} { lappend problems "cell [$inst getName] inside the keep-out of [$macro getName]" }
            }
        }
    }
    result keep_outs [expr {![llength $problems]}] [format "%d macros, keep-out %.2f um, %d rows and %d cells inside, %s" \
        [llength $macros] $halo $rows_inside $cells_inside [expr {[llength $problems] ? [join $problems "; "] : "none overlap"}]]
}

# placement blockages
set flow_blockages 0
foreach file $flow_scripts {
    set channel [open $file]
    set flow_blockages [expr {$flow_blockages + [regexp -all -line {^\s*(create_blockage|odb::dbBlockage_create)\M} [read $channel]]}]
    close $channel
}
set blockages [llength [$block getBlockages]]
set outside 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
result placement_blockages [expr {($flow_blockages == 0) == ($blockages == 0) && $outside == 0}] \
    "$flow_blockages set by the flow scripts, $blockages in the database, $outside outside the core"

# pin sides
set south {}
set west {}
set elsewhere {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        lappend elsewhere "[$bterm getName] unplaced"
        continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        dict set south [$bterm getName] $x
    } elseif {[$box xMin] == [$die xMin]} {
        dict set west [$bterm getName] $y
    } else {
        lappend elsewhere "[$bterm getName] at [format "%.3f %.3f" [um $x] [um $y]]"
    }
}

proc bus_order {pins} {
    set buses {}
    dict for {name position} $pins {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base [list $bit $position]
        }
    }
    set problems {}
    dict for {base bits} $buses {
        set previous ""
        foreach bit [lsort -integer -index 0 $bits] {
            lassign $bit index position
            if {$previous ne "" && $position <= $previous} {
                lappend problems "$base\[$index\] is not east of bit [expr {$index - 1}]"
                break
            }
            set previous $position
        }
    }
    return $problems
}

if {$level eq "slice"} {
    set problems [concat $elsewhere [lmap name [dict keys $west] { string cat $name " on the west edge" }]]
    result pin_sides [expr {![llength $problems]}] [format "%d signal pins, %d on the south edge%s" \
        $signal_pins [dict size $south] [expr {[llength $problems] ? ", [join [lrange $problems 0 9] {; }]" : ""}]]
} else {
    set groups {str0_ str1_ str2_ wp0_ wp1_ wp2_ wp3_ str3_ str4_ str5_ q_}
    set west_ports {clk scan_clk rst_n test_mode scan_en scan_in scan_out}
    set problems $elsewhere
    set spans {}
    dict for {name x} $south {
        set group ""
        foreach prefix $groups {
            if {[string match $prefix* $name]} { set group $prefix }
        }
        if {$group eq ""} {
            lappend problems "$name is on the south edge"
            continue
        }
        if {![dict exists $spans $group]} {
            dict set spans $group [list $x $x]
        }
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
    set previous ""
    foreach group $groups {
        if {![dict exists $spans $group]} {
            lappend problems "no $group* pin on the south edge"
            continue
        }
        if {$previous ne "" && [lindex [dict get $spans $group] 0] <= [lindex [dict get $spans $previous] 1]} {
            lappend problems "$group* is not wholly east of $previous*"
        }
        set previous $group
    }
    dict for {name y} $west {
        regsub {\[\d+\]$} $name {} base
        if {$base ni $west_ports} {
            lappend problems "$name is on the west edge"
        }
    }
    foreach base $west_ports {
        if {![llength [dict filter $west key $base] ] && ![llength [dict filter $west key "$base\\\[*"]]} {
            lappend problems "$base is not on the west edge"
        }
    }
    set problems [concat $problems [bus_order $south]]
    result pin_sides [expr {![llength $problems]}] [format "%d signal pins, %d south in the order %s, %d west%s" \
        $signal_pins [dict size $south] [join $groups ""] [dict size $west] \
        [expr {[llength $problems] ? ", [join [lrange $problems 0 9] {; }]" : ""}]]
}
if {$level eq "slice"} {
    set problems [bus_order $south]
    result pin_bit_order [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "bit 0 to the west on every bus"}]
}

# macro orientation
# the SRAMs have their pins on M4 on the west edge of the R0 view, so they may mirror but never turn,
# and the flow faces every pin edge away from the core boundary
set problems {}
set orients {}
foreach inst $macros {
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    dict incr orients "$master $orient"
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    if {$level eq "top"} {
        if {$orient ne "R0"} { lappend problems "[$inst getName] is $orient" }
        continue
    }
    if {$orient ni {R0 MY MX R180}} {
        lappend problems "[$inst getName] is $orient"
        continue
    }
    if {$orient in {R0 MX}} {
        set pin_edge $x1
    } else {
        set pin_edge $x2
    }
    if {$pin_edge == [$core xMin] || $pin_edge == [$core xMax]} {
        lappend problems "[$inst getName] faces its pins to the core edge"
    }
    # the flow puts x on the 0.054 um site grid and y on the 0.048 um M4 track grid
    if {$x1 % round(0.054 * $micron) != 0 || $y1 % round(0.048 * $micron) != 0} {
        lappend problems "[$inst getName] at [um $x1] [um $y1] is off the site or track grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
}
result macro_orientation [expr {![llength $problems] && [llength $macros]}] \
    "[join [lmap {key count} $orients { string cat $key " x" $count }] {, }][expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"

# scan chains
set scan_pattern {^SDFH}
set flop_pattern {^(SDF|DFF)}
set latch_pattern {^DLL}
set repeater_pattern {^(BUF|INV|HB|CKINV)}
set enable_gate_pattern {^(AND2|OR2|NAND2|NOR2)x}
set end_pattern [expr {$level eq "top" ? {u_scan_ports.*} : {}}]

# scan elements that a net reaches through repeaters, at the least depth that has any
proc scan_sinks {net output} {
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set found {}
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $output} { lappend found [list port $output] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp $::scan_pattern $master] && $pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp $::latch_pattern $master] && $pin eq "D"} {
                    lappend found [list latch $inst]
                } elseif {$::end_pattern ne "" && [string match $::end_pattern [$inst getName]] \
                        && [regexp $::flop_pattern $master] && $pin eq "D"} {
                    lappend found [list register $inst]
                } elseif {[regexp $::repeater_pattern $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[regexp $::enable_gate_pattern $master] && $pin in {A B}} {
                    # the scan_en gate ahead of a scan_out register passes the chain while scan_en is high
                    set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                    if {[$other getNet] ne "NULL" && [string match scan_en* [enable_source [$other getNet]]]} {
                        lappend next [output_net $inst]
                    }
                }
            }
        }
        if {[llength $found]} { return $found }
        set frontier $next
    }
    return {}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# the first driver behind a net that is no repeater: {inst OBJECT}, {port NAME} or {}
proc driver_behind {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {![regexp $::repeater_pattern [[$driver getMaster] getName]]} { return [list inst $driver] }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isSpecial]} { set net [$iterm getNet] }
        }
    }
    return {}
}

# kept by net, because clock and enable nets reach thousands of flops
set source_names {}
proc source_name {net} {
    if {[dict exists $::source_names $net]} { return [dict get $::source_names $net] }
    lassign [driver_behind $net] kind source
    set name ""
    if {$kind eq "inst"} {
        set name [$source getName]
    } elseif {$kind eq "port"} {
        set name $source
    }
    dict set ::source_names $net $name
    return $name
}

# the port behind a scan enable pin and the inverters on the way, kept by net
set enables {}
proc enable_source {net} {
    if {[dict exists $::enables $net]} { return [dict get $::enables $net] }
    set start $net
    set inversions 0
    set found ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set found [$bterm getName] }
        }
        if {$found ne ""} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp $::repeater_pattern [[$driver getMaster] getName]]} break
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} { incr inversions }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isSpecial]} { set net [$iterm getNet] }
        }
    }
    set result [expr {$found eq "scan_en" && $inversions % 2 == 0 ? "scan_en" : "[expr {$found eq "" ? "logic" : $found}] through $inversions inverters"}]
    dict set ::enables $start $result
    return $result
}

# clock branch: the clock gate, mux or port behind a clock pin
proc branch {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "" }
    source_name [$clock getNet]
}

# shift group: the group mux that a clock pin comes from through repeaters and clock gates
set groups {}
proc group_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::groups $net]} { dict set ::groups $net [group_of_net $net] }
    dict get $::groups $net
}

proc group_of_net {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver_behind $net] kind source
        if {$kind ne "inst"} { return "" }
        if {[regexp {^u_gmux(\d+)\.} [$source getName] -> group]} { return $group }
        set clock [$source findITerm CLK]
        if {![string match ICG* [[$source getMaster] getName]] || $clock eq "NULL"} { return "" }
        set net [$clock getNet]
    }
    return ""
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp $scan_pattern $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp $flop_pattern $master]} {
        lappend plain_flops $inst
    }
}

set chain_count 6
set problems {}
set lengths {}
set latches 0
set crossings 0
set grouped 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input "scan_in\[$chain\]"
    set output "scan_out\[$chain\]"
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "no net on $input"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set launch ""
    set pending_latch ""
    set ended 0
    set steps 0
    set last $input
    while {[incr steps] < 1000000} {
        set found [scan_sinks $net $output]
        if {[llength $found] != 1} {
            lappend problems [expr {[llength $found] ? "chain $chain forks after $length flops, at $last" : "chain $chain is cut after $length flops, at $last"}]
            break
        }
        lassign [lindex $found 0] kind element
        set last [expr {$kind eq "port" ? $element : [$element getName]}]
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind eq "register"} {
            set net [output_net $element]
            continue
        }
        if {$kind eq "latch"} {
            incr latches
            set pending_latch [branch $element]
            set net [[$element findITerm Q] getNet]
            continue
        }
        if {[dict get $scan_flops $element] > 0} {
            lappend problems "chain $chain reaches [$element getName] a second time"
            break
        }
        dict set scan_flops $element [expr {$chain + 1}]
        incr length
        set here [branch $element]
        if {$launch ne "" && $here ne $launch} {
            incr crossings
            if {$pending_latch ne $launch} {
                lappend problems "chain $chain crosses from branch $launch to $here at [$element getName] without a lockup latch on $launch"
            }
        }
        if {$level eq "top"} {
            if {[group_of $element] eq "0"} {
                incr grouped
            } else {
                lappend problems "chain $chain holds [$element getName], which is outside group 0"
            }
        }
        set launch $here
        set pending_latch ""
        set se [$element findITerm SE]
        set enable [expr {[$se getNet] eq "NULL" ? "nothing" : [enable_source [$se getNet]]}]
        if {$enable ne "scan_en"} {
            lappend problems "[$element getName] has SE from $enable"
        }
        set net [[$element findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at [$element getName] with QN open"
            break
        }
    }
    if {!$ended && ![string match "chain $chain *" [lindex $problems end]]} {
        lappend problems "chain $chain does not reach $output"
    }
    lappend lengths $length
}
set unchained 0
dict for {inst chain} $scan_flops {
    if {$chain == 0} {
        incr unchained
        if {$unchained <= 5} { lappend problems "[$inst getName] is in no chain" }
    }
}
set stray {}
# the kit has no scan flop with an asynchronous clear, so the reset tree and the port handshakes stay off the chains
set cleared 0
foreach inst $plain_flops {
    set name [$inst getName]
    if {$level eq "top" && ([string match u_stagger.* $name] || [string match u_scan_ports.* $name])} continue
    set clear [$inst findITerm RESETN]
    set driver ""
    if {$clear ne "NULL" && [$clear getNet] ne "NULL"} {
        foreach other [[$clear getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
        }
        if {[llength [[$clear getNet] getBTerms]]} { set driver port }
    }
    if {$driver ne "" && ![string match TIE* $driver]} {
        incr cleared
        continue
    }
    lappend stray $name
}
puts "scan: $cleared flops with an asynchronous clear stay off the chains"

if {[llength $stray]} {
    lappend problems "[llength $stray] flops without scan, such as [lindex $stray 0]"
}
if {$level eq "top"} {
    set stagger 0
    foreach inst $cells {
        if {[string match u_stagger.* [$inst getName]] && [regexp $flop_pattern [[$inst getMaster] getName]]} {
            incr stagger
            if {[dict exists $scan_flops $inst]} { lappend problems "[$inst getName] of the stagger generator is a scan flop" }
        }
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$spread > 2.0} {
    lappend problems [format "lengths differ by %.2f%%" $spread]
}
set figures [format "%d chains, lengths %s (spread %.2f%%), %d scan flops, %d in no chain, %d branch crossings, %d lockup latches" \
    $chain_count [join $lengths /] $spread [dict size $scan_flops] $unchained $crossings $latches]
if {$level eq "top"} {
    append figures ", $grouped in group 0, $stagger stagger generator flops outside the chains"
}
result scan_chains [expr {![llength $problems]}] "$figures[expr {[llength $problems] ? ", [join [lrange $problems 0 9] {; }]" : ""}]"

# routing layers
set signal_limit [dict get {slice M5 top M7} $level]
set supply_limit [dict get {slice M5 top M9} $level]
set problems {}
set settings 0
foreach file $flow_scripts {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {line} [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
        incr settings
        foreach {-> kind low high} [regexp -all -inline {\-(signal|clock)\s+(M\d+)-(M\d+)} $line] {
            if {[layer_level $high] > [layer_level $signal_limit] || [layer_level $low] < 1} {
                lappend problems "[file tail $file] routes $kind nets on $low-$high"
            }
        }
    }
    foreach {-> layer} [regexp -all -inline -line {^\s*add_pdn_stripe\s.*-layer\s+(M\d+)} $text] {
        if {[layer_level $layer] > [layer_level $supply_limit]} {
            lappend problems "[file tail $file] puts supply straps on $layer"
        }
    }
}
if {$settings == 0} {
    lappend problems "no set_routing_layers in the flow scripts of the $level"
}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict incr pin_layers $layer
            if {[layer_level $layer] > [layer_level $limit]} {
                lappend problems "pin [$bterm getName] on $layer"
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {![dict exists $supply_layers $layer]} {
                dict set supply_layers $layer 1
                if {[layer_level $layer] > [layer_level $supply_limit]} {
                    lappend problems "[$net getName] has wires on $layer"
                }
            }
        }
    }
}
set figures "signals to $signal_limit, supply to $supply_limit, $settings routing settings, pins on [lsort [dict keys $pin_layers]], supply on [lsort [dict keys $supply_layers]]"
if {$stage eq "route"} {
    set signal_layers {}
    set wired 0
    set unwired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[$net getITermCount] + [$net getBTermCount] > 1} { incr unwired }
            continue
        }
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode <= 8} {
                set layer [[$decoder getLayer] getName]
                if {![dict exists $signal_layers $layer]} {
                    dict set signal_layers $layer 1
                    if {[layer_level $layer] > [layer_level $signal_limit]} {
                        lappend problems "signal net [$net getName] has wires on $layer"
                    }
                }
            }
        }
    }
    if {$wired == 0} {
        lappend problems "the routed database holds no signal wires"
    }
    append figures ", $wired wired signal nets on [lsort [dict keys $signal_layers]], $unwired without wires"
}
result routing_layers [expr {![llength $problems]}] "$figures[expr {[llength $problems] ? ", [join [lrange $problems 0 9] {; }]" : ""}]"

# channels between slices
if {$level eq "top"} {
    set boxes [lmap inst $macros { box_list [$inst getBBox] }]
    set widths {}
    foreach a $boxes {
        lassign $a ax1 ay1 ax2 ay2
        set east {}
        set north {}
        foreach b $boxes {
            lassign $b bx1 by1 bx2 by2
            if {$bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1} { lappend east [um [expr {$bx1 - $ax2}]] }
            if {$by1 >= $ay2 && $bx1 < $ax2 && $bx2 > $ax1} { lappend north [um [expr {$by1 - $ay2}]] }
        }
        if {[llength $east]} { lappend widths [tcl::mathfunc::min {*}$east] }
        if {[llength $north]} { lappend widths [tcl::mathfunc::min {*}$north] }
    }
    if {![llength $widths]} {
        result channel_widths 0 "no channel between [llength $macros] slices"
    } else {
        set widest [tcl::mathfunc::max {*}$widths]
        result channel_widths [expr {$widest <= 12.0}] [format "%d channels, %.3f to %.3f um, at most 12 um" \
            [llength $widths] [tcl::mathfunc::min {*}$widths] $widest]
    }
}

puts "targets $level $stage: $passed passed, $failed failed"
exit [expr {$failed > 0}]
