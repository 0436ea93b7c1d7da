# clock
if {$slice_mode in {func flow}} {
    set clk_period 714
} else {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they are derated by 10%
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode
# test_mode is static within a mode, since modes change only with the clocks stopped
# the flow mode has the func clock with both test inputs free, so that synthesis and repair see every path
if {$slice_mode in {func capture shift}} {
    set_case_analysis [expr {$slice_mode eq "func" ? 0 : 1}] [get_ports test_mode]
}
# scan_en is held in func and shift only, so that its fall before a capture edge and its rise after it are timed in capture mode
if {$slice_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$slice_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# timing views are written without drivers, because the top's own cells drive the ports there
if {![info exists ::slice_view_sdc]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# the top's register stage ahead of or behind each port takes 40% of the period, the slice's own port register the rest
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_stage [expr {0.40 * $clk_period}]

# stream
set_input_delay {*}$outside -max $top_stage [get_ports {str_data[*] str_valid}]
set_input_delay {*}$outside -min 0 [get_ports {str_data[*] str_valid}]
set_output_delay {*}$outside -max $top_stage [get_ports str_ready]
set_output_delay {*}$outside -min 0 [get_ports str_ready]

# drain
set_input_delay {*}$outside -max $top_stage [get_ports dr_ready]
set_input_delay {*}$outside -min 0 [get_ports dr_ready]
set drain_outputs [get_ports {dr_data[*] dr_mask[*] dr_addr[*] dr_last dr_valid}]
set_output_delay {*}$outside -max $top_stage $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# query
set query_inputs [get_ports {qi_valid qi_op[*] qi_arg[*] qi_tag[*]}]
set_input_delay {*}$outside -max $top_stage $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set query_outputs [get_ports {qi_ready qo_valid qo_tag[*] qo_data[*] qo_err}]
set_output_delay {*}$outside -max $top_stage $query_outputs
set_output_delay {*}$outside -min 0 $query_outputs

# reset
set_input_delay {*}$outside -max $top_stage [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# the scan ports carry the same budget in every mode, so that no chain end is left untimed
set_input_delay {*}$outside -max $top_stage [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_stage [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$slice_mode in {capture flow}} {
    set_input_delay {*}$outside -max $top_stage [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
if {$slice_mode eq "flow"} {
    set_input_delay {*}$outside -max $top_stage [get_ports test_mode]
    set_input_delay {*}$outside -min 0 [get_ports test_mode]
}
