# ---------------------------------------------------------------
# caracara_duc.limits.toml
# Specification limits of the top level
# ---------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# planned 12,000 cells of the top's own logic; the ceiling allows for synthesis settings
cells = 24000

[limits]
# 3% static drop per rail, shared equally with the partitions
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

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
name           = ["clk_fh"]
modes          = ["func"]
period_ns      = 16.276
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["clk_dsp", "clk_fh", "clk_ring"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------
# fronthaul: 35% of clk_fh, abutting PHY
[[timing.port]]
name     = ["fh_*"]
modes    = ["func"]
input_ns = [0.0, 5.7]

# radio frame strobe on clk_dsp
[[timing.port]]
name     = ["frame_strobe"]
modes    = ["func"]
input_ns = [0.0, 4.1]

# register ring on clk_ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# DAC buses: 45% of clk_dsp, receiver across the die
[[timing.port]]
name      = ["dac*"]
modes     = ["func"]
output_ns = [0.0, 3.7]

# scan pins carry no functional data
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------
# Port budgets, scan shift mode
# ---------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ---------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------
[[timing.port]]
name   = ["clk_*"]
driver = "sg13g2_buf_8"

# DAC wires run to the transmit block across the die
[[timing.port]]
name    = ["dac*"]
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
# one I/Q sample per clk_dsp cycle on every antenna, sustained workload
[[goal]]
figure = "bench_dac_samples_per_cycle"
min    = 1.0

# release of a pair to its first DAC sample, no other release in progress
[[goal]]
figure = "bench_release_latency_cycles"
max    = 96

# bounding box of the L at 52% partition utilization (4098.72 x 2562.84 um
# at RTL freeze), with room for a band of port-buffer rows under the partitions
[[goal]]
figure = "die_area_um2"
max    = 10600000
