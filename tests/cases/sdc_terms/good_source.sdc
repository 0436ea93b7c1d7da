# a hand-written SDC source, for tests/checks/sdc_terms.sh
create_clock -name clk -period 714 [get_ports clk]
# rst_n is synchronized, so its paths get a bound and no hold check
set_input_delay 0 [get_ports rst_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
