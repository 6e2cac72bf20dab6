# ---------------------------------------------------------------
# duc_antenna.limits.toml
# Specification limits of the antenna partition
# ---------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# planned 17,000 cells; the ceiling allows for synthesis settings
cells = 34000

[limits]
# 3% static drop per rail, shared equally with the top
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs, bounded by one clk_dsp period
max_delay_ns = 8.0

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
[[timing.clock]]
name           = ["clk_dsp"]
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.244]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["clk_dsp", "clk_ring"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------
[[timing.port]]
name   = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# outline at 52% utilization, 996.96 x 1236.06 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 1233000
