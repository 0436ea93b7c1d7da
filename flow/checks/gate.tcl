source flow/common/platform.tcl

# constraints that match nothing
# every query of the SDC without -quiet that finds nothing is kept, since STA only warns of it
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checks_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [::checks_@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched [concat @ $args]
        }
        return $found
    }]
}
if {$::env(STAGE) ni {floorplan place}} {
    set ::clock_tree_built 1
}
load_design
if {$::env(STAGE) ni {floorplan place}} {
    set_propagated_clock [all_clocks]
}

# each figure with every name that it counts, which gate.sh compares with the names in its pending row
set figures [open $::env(FIGURES) w]
set mode $::env(MODE)
puts $figures [list unmatched $mode [llength $unmatched] [join $unmatched "; "]]

# unconstrained endpoints
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
set endpoints 0
set names {}
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> pin]} {
        incr endpoints
        lappend names $pin
    } else {
        set listing 0
    }
}
if {[regexp {(\d+) unconstrained endpoint} $text -> stated] && $stated != $endpoints} {
    set endpoints [expr {max($stated, $endpoints)}]
}
puts $figures [list unconstrained $mode $endpoints [join $names "; "]]

if {$mode ne "func"} {
    close $figures
    exit 0
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# illegal macros
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set legal [expr {$::env(LEVEL) eq "top" ? {R0} : {R0 MY MX R180}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is not placed"
    }
    if {[$inst getOrient] ni $legal} {
        lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts $figures [list macros all [llength $problems] [join $problems "; "]]

# unconnected supply
set faults 0
set problems {}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        lappend problems "no net $net"
    } elseif {![llength [$found getSWires]]} {
        lappend problems "$net has no grid"
    } elseif {![llength [$found getBTerms]]} {
        lappend problems "$net has no pin"
    }
}
set faults [llength $problems]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
        incr faults
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
}
puts $figures [list supply all $faults [join $problems "; "]]

# unrouted nets, once the level is routed
if {$::env(STAGE) in {route eco scan_eco final}} {
    set unrouted 0
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            lappend names [$net getName]
        }
    }
    puts $figures [list unrouted all $unrouted [join $names "; "]]
}
close $figures
