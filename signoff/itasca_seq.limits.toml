# Itasca-SEQ sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 52,000 cells; this ceiling is twice that
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 1.5

[timing]
# Bound on the hclk crossings and asynchronous inputs: one clk_m period
max_delay_ns = 1.6

# Clocks, setup uncertainty 3% of each period, hold 8 ps

[[timing.clock]]
name = "clk_w"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_m*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_i*"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode, against the mean clock arrival

[[timing.port]]
name = ["feed*", "gapfill*"]
modes = ["func"]
input_ns = [0.0, 1.44]
output_ns = [0.0, 1.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "gapreq*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock pins, forwarded clocks and the reset in both modes: drive and load only
[[timing.port]]
name = ["clk_*", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in any mode, then every port in scan shift

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained egress rate with all four feed ports at half occupancy, per 1000 clk_m cycles
[[goal]]
figure = "bench_egress_per_kcycle"
min = 995

# In-sequence record on an idle feed, feed handshake to egress, in clk_m cycles, worst over the runs
[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 14

# Outline fixed at RTL freeze: square die 208.71 um on a side, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43560
