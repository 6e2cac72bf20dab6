# ---------------------------------------------------------------
# duc_antenna.common.toml
# Sign-off settings shared by the partition configurations
# ---------------------------------------------------------------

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

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties each scan output low"

# The partition's resets arrive synchronised from the top, which takes
# scan_mode itself; the pin stays for a uniform scan interface.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "resets arrive synchronised from the top, which applies the scan-mode reset bypass"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# lead-in fetch request and acknowledge, and the carrier run state to the
# ring node, each through a two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from   = ["u_fetch0.request", "u_fetch1.request", "u_fetch0.acknowledge_async", "u_fetch1.acknowledge_async",
          "u_chain0.run", "u_chain1.run"]
reason = "fetch request and acknowledge, carrier run state; two-flop synchroniser per bit"

# NCO words and gain are held by the ring node while the request or its
# acknowledge is high, and loaded after the synchronised acknowledge
[[crossing]]
scheme = "qualified"
from   = ["phase_word", "frequency_word", "gain_word"]
reason = "held while acknowledged; loaded only after the synchronised acknowledge"

# The held pair loads only while the synchronised pair is settled and
# the antenna is stopped, so a half-crossed write is never taken.
[[crossing]]
scheme = "synchroniser"
from   = ["u_format_hold.g_sync[*].u_sync.async_in"]
reason = "output format bits; two-flop synchroniser per bit, held pair loaded only when the synchronised pair is settled and the antenna stopped (Specification, section 4.7)"
