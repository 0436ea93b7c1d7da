read_db $::env(DESIGN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc first_flop {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no scan flop matches $pattern"
}

switch $::env(MUTATION) {
    pin_north {
        set bterm [$block findBTerm str_valid]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set x [$box xMin]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 192}] [expr {$x + 24}] [$die yMax]
        $bpin setPlacementStatus PLACED
    }
    chain_cut {
        set inst [first_flop u_wr.*]
        [$inst findITerm SI] disconnect
    }
    branch_cross {
        set inst [first_flop u_rowrd.*]
        foreach gate [$block getInsts] {
            if {[string match AND2* [[$gate getMaster] getName]]} break
        }
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[$gate findITerm Y] getNet]
    }
    macro_turned {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
                $inst setPlacementStatus PLACED
                $inst setOrient R90
                break
            }
        }
    }
    cell_in_halo {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set macro [$inst getBBox]
                break
            }
        }
        foreach inst [$block getInsts] {
            if {[string match INV* [[$inst getMaster] getName]]} {
                $inst setLocation [expr {[$macro xMax] + 54}] [$macro yMin]
                break
            }
        }
    }
    half_cells {
        set count 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [incr count] % 4 == 0} {
                odb::dbInst_destroy $inst
            }
        }
    }
    order_swapped {
        set first [lindex [[lindex [[$block findBTerm {str0_data[0]}] getBPins] 0] getBoxes] 0]
        set bterm [$block findBTerm q_rsp_err]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        set x [expr {[$first xMin] - 192}]
        odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 32}] [expr {[$die yMin] + 600}]
        $bpin setPlacementStatus PLACED
    }
    wide_channel {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "rid_slice" && [string match *5 [$inst getName]]} {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + 4 * $micron}] $y
            }
        }
    }
    raw_clock {
        set inst [first_flop u_drain.*]
        set clock [[$block findBTerm clk] getNet]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock
    }
    clear_tied {
        foreach inst [$block getInsts] {
            if {[string match DFFASRHQN* [[$inst getMaster] getName]]} break
        }
        set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] clear_tie]
        $tie setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block clear_tie_net]
        [$tie findITerm H] connect $net
        [$inst findITerm RESETN] disconnect
        [$inst findITerm RESETN] connect $net
    }
    supply_open {
        foreach inst [$block getInsts] {
            if {[string match INV* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
    }
    slvt_swap {
        set count 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem]} {
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL" && [incr count] % 3 == 0} {
                    $inst swapMaster $twin
                }
            }
        }
    }
    hold_buffers {
        set buffer [$db findMaster BUFx16f_ASAP7_75t_R]
        for {set index 0} {$index < 2500} {incr index} {
            odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
        }
    }
    default {
        error "unknown mutation $::env(MUTATION)"
    }
}

write_db $::env(OUT_DB)
