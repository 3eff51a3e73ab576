# Kamacite-BIU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                          # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                         # per rail, at the workload's power

[routing]
top_layer = "M7"                        # M8 and M9 belong to the top's grid
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0        # per SRAM macro

# Clocks: periods and uncertainty [hold, setup], in every mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.25]

# Port budgets: test ports in every mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Fabric ports at their functional budget, at speed
[[timing.port]]
name = ["fab_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# Core ports at their functional budget, at speed
[[timing.port]]
name = ["core_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Every port in shift is driven and sampled by the tester at scan rate
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: one request and one 64-byte line per two fabric clocks each way
[[goal]]
figure = "bench_fab_clocks_per_line_in"
max = 2.0

[[goal]]
figure = "bench_fab_clocks_per_line_out"
max = 2.0

[[goal]]
figure = "bench_fab_clocks_per_request_out"
max = 2.0

[[goal]]
figure = "bench_fab_clocks_per_request_in"
max = 2.0

# Fixed latencies set by the fabric's snoop window
[[goal]]
figure = "bench_probe_latency_core_clocks"
max = 7

[[goal]]
figure = "bench_snoop_result_latency_fab_clocks"
max = 7

# Outline: the L that 53% starting utilisation gives at RTL freeze
# (bounding box of the L, notch included)
[[goal]]
figure = "die_area_um2"
max = 34710
