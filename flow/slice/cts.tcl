source flow/common/platform.tcl
load_design
source flow/slice/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M5 -clock M4-M5
# the tree runs on M4 and M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# SRAM clock pins
# they come off the clock before the tree is built, so that the tree balances the registers alone
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

# the skew bound keeps the port registers near the mean arrival that the port budgets count from
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 40 -max_slew 45
repair_clock_nets

# SRAM clocks from the tree
# each SRAM gets a buffer of its own on the net two stages ahead of the leaf buffer nearest to it, so that it sees
# the clock early and its 50 ps of hold is met by the earlier edge rather than by buffers on every input. The
# buffer keeps the pins' 25 fF each off that net.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaf_buffers $inst
    }
}
set macro_lead_levels 2
set macro_pins {}
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set stage $nearest
    for {set level 0} {$level < $macro_lead_levels} {incr level} {
        foreach input [$stage getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set stage [$driver getInst]
            }
        }
    }
    set pins {}
    foreach iterm $iterms {
        $iterm connect $net
        lappend pins [get_pins -of_objects [get_cells [$macro getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
    lassign [$nearest getLocation] bx by
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
        -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock]
    set_dont_touch $buffer
    puts [format "cts: %s clocked from %s, beside %s" [$macro getName] [$net getName] [$nearest getName]]
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    foreach iterm $macro_clock_pins {
        report_arrival -scene $corner -digits 1 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# hold margin for the gap between estimated and extracted wires
repair_timing -setup -hold -hold_margin 5
detailed_placement
check_placement -verbose

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
