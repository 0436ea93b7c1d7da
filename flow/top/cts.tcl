source flow/common/platform.tcl
load_design

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# group clock trees
# the tree builder reads each slice's insertion delay from its view, so the slices' clock pins are reached that
# much ahead of the top's registers. The group muxes are kept whole, because the shift constraints name their
# output pins.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30 -max_slew 45 -no_gate_clones

# stagger synchronizer
# its first stage samples scan_clk as data, bounded at half a clk cycle from the pin, so it is taken back off the
# scan_clk tree to the port's own net
set block [ord::get_db_block]
set scan_clock_net [[$block findBTerm scan_clk] getNet]
foreach inst [$block getInsts] {
    if {![string match u_stagger.u_scan_sync.meta* [$inst getName]]} continue
    set data [$inst findITerm D]
    if {[$data getNet] ne $scan_clock_net} {
        $data disconnect
        $data connect $scan_clock_net
        puts "cts: [$inst getName] sampled from the scan_clk pin"
    }
}
detailed_placement

write_db $::env(OUT_DB)
