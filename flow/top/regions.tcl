# boundary register fences
# each slice's receive skid, last input stage and query port registers sit in a band beside the slice's pins,
# the back row's hop skid and route stage in the strip under the front slice, and the pin skids, write ports
# and query port registers at their pins. A fence keeps every other cell out, repair buffers too, so the
# fences hold during global placement only.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo 0.54
set row_height 0.27
set fence_utilization 0.7
# the registers at the pins take the input ports' hold buffers after the tree, so their fences leave room for them
set pin_fence_utilization 0.5
set fence_levels 2

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# x span of the pins whose names match, in microns
proc slice_pin_span {master pattern} {
    set low 1e30
    set high -1e30
    foreach mterm [$master getMTerms] {
        if {![regexp $pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low [expr {min($low, [$box xMin])}]
                set high [expr {max($high, [$box xMax])}]
            }
        }
    }
    if {$low > $high} { error "no slice pin matches $pattern" }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($low) / $micron}] [expr {double($high) / $micron}]
}

proc port_span {pattern} {
    set low 1e30
    set high -1e30
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    if {$low > $high} { error "no port matches $pattern" }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($low) / $micron}] [expr {double($high) / $micron}]
}

# registers by pattern, with the gates that feed only them
# synthesis names only the registers, so the data muxes in front of them are found through their loads
proc fence_members {registers depth} {
    set members [dict create]
    foreach inst $registers { dict set members $inst 1 }
    set frontier $registers
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[dict exists $members $gate]} continue
                    set master [$gate getMaster]
                    if {[$master isBlock] || [$master isSequential]} continue
                    set owned 1
                    foreach output [$gate getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { set owned 0 }
                        }
                    }
                    if {$owned} {
                        dict set members $gate 1
                        lappend next $gate
                    }
                }
            }
        }
        set frontier $next
    }
    dict keys $members
}

proc cell_area {insts} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    return $area
}

# a fence over x1 to x2 that grows from an edge at y, up or down, deep enough for its cells
set top_fences {}
proc make_fence {name insts x1 x2 y direction {limit 1e30} {utilization ""}} {
    global top_fences fence_utilization row_height
    if {$utilization eq ""} { set utilization $fence_utilization }
    set depth [expr {[cell_area $insts] / $utilization / ($x2 - $x1)}]
    set depth [expr {min($limit, ceil($depth / $row_height) * $row_height)}]
    if {$direction eq "up"} {
        set box [list $x1 $y $x2 [expr {$y + $depth}]]
    } else {
        set box [list $x1 [expr {$y - $depth}] $x2 $y]
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    lappend top_fences $region
    puts [format "fence %-9s %5d cells, %6.1f um2 in %.1f %.1f %.1f %.1f" $name [llength $insts] [cell_area $insts] {*}$box]
    return $box
}

proc remove_top_fences {} {
    global top_fences
    foreach region $top_fences {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    set top_fences {}
}

# registers by name
set register_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set register_names [string map {\\ {}} [$inst getName]] $inst
    }
}
proc registers {pattern} {
    global register_names
    set found {}
    dict for {name inst} $register_names {
        if {[regexp $pattern $name]} { lappend found $inst }
    }
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}
proc fenced {pattern} {
    global fence_levels
    fence_members [registers $pattern] $fence_levels
}

# slices by row and column
set slice_master [[ord::get_db] findMaster rid_slice]
set slice_boxes [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    regexp {(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    dict set slice_boxes $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $micron}
    }]
}
set core [$block getCoreArea]
set core_south [expr {double([$core yMin]) / $micron}]

# the slice's bus spans, split halfway between neighbouring buses
lassign [slice_pin_span $slice_master {^str_}] stream_low stream_high
lassign [slice_pin_span $slice_master {^dr_}] drain_low drain_high
lassign [slice_pin_span $slice_master {^q[io]_}] query_low query_high
set stream_drain [expr {($stream_high + $drain_low) / 2}]
set drain_query [expr {($drain_high + $query_low) / 2}]

# slice bands
# the front row's bands hang from the slice's south edge into the strip, the back row's fill the row channel
dict for {index box} $slice_boxes {
    lassign $box x1 y1 x2 y2
    set back [expr {$index % 2}]
    set top [expr {$y1 - $halo}]
    set limit 1e30
    if {$back} {
        set limit [expr {$y1 - [lindex [dict get $slice_boxes [expr {$index - 1}]] 3] - 2 * $halo}]
    }
    set last_stage [expr {$back ? 2 : 1}]
    set receive [make_fence receive$index [fenced "^u_drain\\.g_slice\\\[$index\\\]\\.u_asm\\.u_rx\\."] \
        [expr {$x1 + $stream_drain}] [expr {$x1 + $drain_query}] $top down $limit]
    dict set receive_boxes $index $receive
    set stream [make_fence stream$index [fenced "^u_inpipe$index\\.g_stage\\\[$last_stage\\\]\\."] \
        $x1 [expr {$x1 + $stream_drain}] $top down $limit]
    dict set stream_boxes $index $stream
    make_fence query$index [fenced "^u_qrt\\.g_port\\\[$index\\\]\\.u_port\\.(?!g_route)"] \
        [expr {$x1 + $drain_query}] $x2 $top down $limit
}

# hop skids and route stages of the back row, under the front slice's fences
dict for {index box} $slice_boxes {
    if {$index % 2 == 0} continue
    set x1 [lindex $box 0]
    set under [lindex [dict get $receive_boxes [expr {$index - 1}]] 1]
    make_fence hop$index [fenced "^u_drain\\.g_slice\\\[$index\\\]\\.u_asm\\.g_hop\\.u_hop\\."] \
        [expr {$x1 + $stream_drain}] [expr {$x1 + $drain_query}] $under down
    set under [lindex [dict get $stream_boxes [expr {$index - 1}]] 1]
    make_fence route$index [fenced "^u_inpipe$index\\.g_stage\\\[1\\\]\\."] \
        $x1 [expr {$x1 + $stream_drain}] $under down
}

# pin skids, write ports and the query port's own registers at their pins
dict for {index box} $slice_boxes {
    lassign [port_span "^str${index}_"] low high
    dict set pin_boxes $index [make_fence pins$index [fenced "^u_inpipe$index\\.g_stage\\\[0\\\]\\."] $low $high $core_south up 1e30 $pin_fence_utilization]
}
for {set port 0} {$port < 4} {incr port} {
    lassign [port_span "^wp${port}_"] low high
    make_fence write$port [fenced "^u_drain\\.u_switch\\.g_port\\\[$port\\\]\\.u_port\\."] $low $high $core_south up 1e30 $pin_fence_utilization
}
lassign [port_span "^q_"] low high
make_fence query_pins [fenced "^u_qrt\\.(q_|u_rsp_fifo\\.|req_fields|req_valid)"] $low \
    [expr {double([$core xMax]) / $micron}] $core_south up 1e30 $pin_fence_utilization

# clock cluster beside the clock pins
# the group muxes and the stagger generator with its gates sit together, so clk and scan_clk reach the three
# muxes at one time and the stagger flops stay next to the clock gates that they enable
set clock_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(stagger|gmux[0-2])\.} [$inst getName]]} {
        lappend clock_cells $inst
    }
}
set clock_cells [fence_members $clock_cells 3]
make_fence clocks $clock_cells [expr {double([$core xMin]) / $micron}] \
    [expr {double([$core xMin]) / $micron + 12.0}] [expr {[lindex [dict get $pin_boxes 0] 3] + 1.08}] up

