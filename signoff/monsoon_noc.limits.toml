# Monsoon-NoC top: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the estimated 18,000 of the top's own logic

[limits]
ir_drop_pct = 2.25             # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half*"             # the top's own and each partition's
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_bank*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# bank links, TSV drivers adjacent
[[timing.port]]
name = "bank*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# AXI4-Lite, host fabric far
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

# lowest port and direction, words per core cycle, in the workload run
[[goal]]
figure = "bench_port_words_per_cycle"
min = 0.99

# network delay in clk_bank cycles without contention, worst message length
[[goal]]
figure = "bench_bank_latency_cycles"
max = 9

# outline at 54% partition utilization with 12 um channels, from the RTL at its freeze
[[goal]]
figure = "die_area_um2"
max = 197600
