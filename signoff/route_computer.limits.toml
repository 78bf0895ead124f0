# Oughterard-RC route computer, flat ASAP7 macro
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clock, 1.125 GHz at SS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Route request, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

# Route response, east edge
[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

# Congestion feedback, north edge
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.490]

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Sustained rate with one update every 16 cycles and response ready high
[[goal]]
figure = "bench_route_rate"
min = 0.875

# Longest latency of a request that met no stall, in cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline frozen at RTL freeze, die 131.544 x 197.370 um (1.5:1, 56% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 25962
max = 25963
