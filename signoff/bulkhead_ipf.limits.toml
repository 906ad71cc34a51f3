kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram7_64x256 = 2.5, fakeram7_256x34 = 1.0 }

[timing]
max_slew_ns = 0.100

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = "obs*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "req*_credit"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "req*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# SHIFT PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVER AND LOAD
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND FILL LATENCY
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1800

[[goal]]
figure = "bench_max_fill_to_prefetch_cycles"
max = 10

# OUTLINE AT RTL FREEZE
# 53% starting utilization of the frozen netlist and its SRAMs, with the core's margin ring.
[[goal]]
figure = "die_area_um2"
max = 48400
