source constraints/bochnia_rid.shift.sdc

# group 1 arrives about 600 ps late, beyond the 10% window around 2.5 ns
set_clock_latency -source 1000 [get_clocks shift_g1]
