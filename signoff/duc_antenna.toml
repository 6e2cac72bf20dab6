# ---------------------------------------------------------------
# duc_antenna.toml
# Sign-off configuration of the antenna partition
# ---------------------------------------------------------------

include = "signoff/duc_antenna.limits.toml"
design  = "designs/duc_antenna.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"
