# ---------------------------------------------------------------
# caracara_duc.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------

include = "signoff/caracara_duc.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
