set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 714 [get_ports clk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test mode pins
set mode_pins [dict create func {0 0} capture {1 0} shift {1 1}]
lassign [dict get $mode_pins $mode] test_mode_value scan_en_value
# test_mode and scan_en are held static within a mode, which selects the group clock muxes
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# shift pulses
proc group_clock_pin {group} {
    foreach pin [get_pins -of_objects [get_cells u_gmux${group}.*] -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {![string match "u_gmux*" [get_full_name $load]]} { return $pin }
        }
    }
    error "no output of u_gmux$group leaves the mux"
}
if {$mode eq "shift"} {
    # one clk pulse in 14 cycles (9996 ps) at each group mux output: group 0 at 0, group 1 on inverted clk at 2499, group 2 at 4998
    create_generated_clock -name shift_g0 -source [get_ports clk] -master_clock clk -edges {1 2 29} [group_clock_pin 0]
    create_generated_clock -name shift_g1 -source [get_ports clk] -master_clock clk -edges {8 9 36} [group_clock_pin 1]
    create_generated_clock -name shift_g2 -source [get_ports clk] -master_clock clk -edges {15 16 43} [group_clock_pin 2]
}

# uncertainty and derates
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port registers
source /opt/signoff/sdc.tcl
set port_clock [dict get {func clk capture scan_clk shift shift_g0} $mode]
set outside [at_mean_arrival $port_clock]

# streams
set stream_inputs [get_ports {str*_data[*] str*_valid}]
set_input_delay {*}$outside -max 285 $stream_inputs
set_input_delay {*}$outside -min 0 -add_delay $stream_inputs
set_output_delay {*}$outside -max 285 [get_ports str*_ready]
set_output_delay {*}$outside -min 0 -add_delay [get_ports str*_ready]

# write ports
set_input_delay {*}$outside -max 320 [get_ports wp*_ready]
set_input_delay {*}$outside -min 0 -add_delay [get_ports wp*_ready]
set write_outputs [get_ports {wp*_data[*] wp*_addr[*] wp*_strb[*] wp*_valid}]
set_output_delay {*}$outside -max 320 $write_outputs
set_output_delay {*}$outside -min 0 -add_delay $write_outputs

# query
set query_inputs [get_ports {q_req_valid q_req_slice[*] q_req_op[*] q_req_arg[*] q_req_tag[*] q_rsp_ready}]
set query_outputs [get_ports {q_req_ready q_rsp_valid q_rsp_tag[*] q_rsp_data[*] q_rsp_err}]
set_input_delay {*}$outside -max 355 $query_inputs
set_input_delay {*}$outside -min 0 -add_delay $query_inputs
set_output_delay {*}$outside -max 355 $query_outputs
set_output_delay {*}$outside -min 0 -add_delay $query_outputs

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.4 * 10000}]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 -add_delay [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and enters only through two-stage synchronizers on clk, at the data pin of the stagger generator's
# and at the clear pins of the core's, so its paths, the recovery checks at those clears among them, get a one-cycle
# bound and no hold or removal check
set_input_delay 0 [get_ports rst_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# the reset pipeline clears from the synchronizer's output and the port handshake registers from the pipeline, and every
# release comes from a clk edge, so their recovery and removal checks are timed on clk like register paths

# stagger synchronizer
# scan_clk is sampled as data by the stagger synchronizer on clk, and half a clk cycle from the pin keeps the group pulses inside the 1.4 to 7.6 ns window after each scan_clk edge
set_max_delay 357 -ignore_clock_latency -from [get_ports scan_clk] -to [get_clocks clk]
set_false_path -hold -from [get_ports scan_clk] -to [get_clocks clk]

# scan port registers against the groups
set group_clocks [dict get {func clk capture {} shift {shift_g0 shift_g1 shift_g2}} $mode]
if {[llength $group_clocks]} {
    # the first group pulse comes 1.4 ns after the scan_clk edge that loads the scan_in registers, and the hold side is covered by the same gap
    # in func mode the group clock is clk and these paths are idle, so they keep the shift bounds
    set_max_delay 1400 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $group_clocks]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $group_clocks]
    # the last group pulse comes 7.6 ns after a scan_clk edge, so the scan_out registers see the chain ends 2.4 ns before the next edge, and at least 1.4 ns after the last one
    set_max_delay 2400 -ignore_clock_latency -from [get_clocks $group_clocks] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks $group_clocks] -to [get_clocks scan_clk]
}
