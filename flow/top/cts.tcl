source flow/common/platform.tcl
load_design

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock cluster
# the placement keeps the group muxes and the stagger generator in a fence beside the clock pins
set cluster {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(gmux[0-2]|stagger)\.} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend cluster [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
}
set xs [lmap point $cluster { lindex $point 0 }]
set ys [lmap point $cluster { lindex $point 1 }]
puts [format "cts: %d cells of the group muxes and the stagger generator within x %.1f to %.1f, y %.1f to %.1f um" \
    [llength $cluster] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# raw clock
# the raw clk feeds only the muxes and the stagger generator, so its small tree is built without the groups'
# insertion delay and the stagger flops stay as early as the gates that they enable
clock_tree_synthesis -clk_nets [list [[[$block findBTerm clk] getNet] getName]] -no_insertion_delay \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 20 -max_slew 45 -no_gate_clones

# group trees
# each group gets its own tree behind its mux. The tree builder reads each slice's insertion delay from its view,
# so a slice's clock pin is reached that much ahead of the top's registers in group 0.
set group_nets {}
for {set group 0} {$group < 3} {incr group} {
    set mux_out [[$block findInst u_gmux$group.u_nand_out] findITerm Y]
    lappend group_nets [[$mux_out getNet] getName]
}
# the trunks to the far columns run up to 500 um, so cells stand at most 60 um apart: a trunk of cells keeps the
# groups in step at every corner, where one of long wires ran 165 ps later on the global routes than on the
# placement's estimate
clock_tree_synthesis -clk_nets $group_nets -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30 -max_slew 45 -no_gate_clones -distance_between_buffers 60

# group balance
# delay buffers right behind the faster muxes bring every group's slice clock pins to the latest group's arrival,
# which holds for clk, scan_clk and the shift pulses alike
set_propagated_clock [all_clocks]
source flow/top/balance.tcl
balance_groups placement

# scan clock
# the scan port registers are balanced against the groups behind the muxes, so that capture and shift paths
# between them and the chains see no more skew than the groups themselves
clock_tree_synthesis -clk_nets [list [[[$block findBTerm scan_clk] getNet] getName]] \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30 -max_slew 45 -no_gate_clones

# stagger synchronizer
# its first stage samples scan_clk as data, bounded at half a clk cycle from the pin, so it is taken back off the
# scan_clk tree to the port's own net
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

# the scan_clk tree moves the group arrivals a little, so the balance is made again, and scan_clk is balanced at the
# muxes' capture inputs
balance_groups placement
balance_capture_inputs placement
report_clock_latency -digits 1

write_db $::env(OUT_DB)
