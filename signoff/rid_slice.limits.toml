# rid_slice: the specification's limits for one slice partition
kind = "block"
kit = "asap7"
cells = 80000          # twice the estimate of 40,000 cells at LANES = 12

[timing]
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714      # 1.4 GHz
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "clk"
modes = ["capture", "shift"]
period_ns = 10.0       # 100 MHz capture and shift
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 0.8      # the slice's share of 2.4% at 1x (3% at 1.25x); the top has 1.6%

[routing]
top_layer = "M5"

[[goal]]
figure = "bench_lane_fill_pct"        # dense workload
min = 98
[[goal]]
figure = "bench_word_rate_pct"        # sparse run
min = 98
[[goal]]
figure = "bench_rank_latency_cycles"  # page-aligned rank query, slice port to slice port
max = 5
