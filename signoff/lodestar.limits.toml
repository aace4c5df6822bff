# Lodestar-MAP sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
# twice the estimate of 32,000 placed cells
cells = 64000

[limits]
# 2% per rail at 1.25 times the workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "lrx_clk"
modes = ["func"]
period_ns = 12.860
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ltx_clk"
modes = ["func"]
period_ns = 12.860
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "trib_clk"
modes = ["func"]
period_ns = 51.440
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["lrx_data*", "lrx_sof", "lrx_clk"]
modes = ["func"]
input_ns = [1.0, 5.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ltx_data*", "ltx_sof", "ltx_clk"]
modes = ["func"]
output_ns = [-0.5, 5.1]
load_ff = 5000

[[timing.port]]
name = ["tin_data*", "tin_sync", "tin_valid"]
modes = ["func"]
input_ns = [1.0, 24.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tout_data*", "tout_sync", "tout_valid"]
modes = ["func"]
output_ns = [-1.0, 26.0]
load_ff = 5000

[[timing.port]]
name = ["core_clk", "trib_clk"]
driver = "sg13g2_buf_4"

# share of channel directions carrying every offered byte in the sustained run
[[goal]]
figure = "bench_full_rate_pct"
min = 100

# frozen outline: 2,753 um square die around a 1,992 um square core at 52% starting utilization less the keep-out
[[goal]]
figure = "die_area_um2"
max = 7579009
