# Monsoon-NoC port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # twice the estimated 27,000 of one partition

[limits]
ir_drop_pct = 0.75             # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half*"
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

[power]
macro_mw.fakeregfile_128x64 = 2.0
