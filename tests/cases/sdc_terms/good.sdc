###############################################################################
# a hand-written effective SDC in write_sdc's form, for tests/checks/sdc_terms.sh
###############################################################################
current_design bochnia_rid
create_clock -name clk -period 0.714000 [get_ports {clk}]
set_clock_uncertainty -setup 0.020000 clk
set_clock_uncertainty -hold 0.008000 clk
set_false_path -hold\
    -from [get_ports {rst_n}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg/CLK}] [get_ports {str0_data[0]}]
set_input_delay 0.285000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg/CLK}] [get_ports {str0_data[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg/CLK}] [get_ports {wp0_valid}]
set_output_delay 0.320000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg/CLK}] [get_ports {wp0_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_reg/CLK}] [get_ports {q_rsp_valid}]
set_output_delay 0.355000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_reg/CLK}] [get_ports {q_rsp_valid}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
