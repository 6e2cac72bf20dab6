# ---------------------------------------------------------------
# duc_antenna.toml
# Sign-off configuration of the antenna partition
# ---------------------------------------------------------------

include = "signoff/duc_antenna.limits.toml"
design  = "designs/duc_antenna.json"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/duc_antenna.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duc_antenna.sdc"]

# ---------------------------------------------------------------
# Port budgets derived from the top's floorplan
# ---------------------------------------------------------------
# release stream and carrier controls: the top's registers and the route to
# the interface corner take about 1.5 ns of the period
[[timing.port]]
name     = ["rel_*", "car_*", "nco_base"]
modes    = ["func"]
input_ns = [0.0, 3.1]

# the top's reset synchroniser sits at the clock root, across the die
[[timing.port]]
name     = ["rst_dsp_n"]
modes    = ["func"]
input_ns = [0.0, 4.0]

# the top's 3.7 ns DAC budget plus its output buffer and wire
[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
output_ns = [0.0, 4.0]

# register ring, as at the top
[[timing.port]]
name      = ["ring_*", "node_id", "rst_ring_n"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# scan pins carry no functional data
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's frame buffers, for the bench in which the partition is tested
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
