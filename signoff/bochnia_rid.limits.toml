# bochnia_rid: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 120000         # the top's own cells: twice the estimate of 60,000

[timing]
[[timing.clock]]
name = "shift_g*"      # staggered shift pulses, generated from clk
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
period_ns = 0.714      # 1.4 GHz; in shift mode it times the stagger generator
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "scan_clk"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "str*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
[[timing.port]]
name = "wp*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[limits]
ir_drop_pct = 1.6      # the top's share of 2.4% at 1x (3% at 1.25x); a slice has 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_port_fill_pct"        # dense workload on six streams
min = 95
[[goal]]
figure = "bench_word_rate_pct"        # sparse run on six streams
min = 98
