# ---------------------------------------------------------------
# caracara_duc.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------

include = "signoff/caracara_duc.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/caracara_duc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caracara_duc.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# placed-partition views until routed ones exist, so figures that rest on
# them are estimates
[[macro]]
name = "duc_antenna"
lef  = "build/flow/duc_antenna/abstract/duc_antenna.lef"
lib  = { slow = "build/flow/duc_antenna/abstract/duc_antenna_slow.lib", typical = "build/flow/duc_antenna/abstract/duc_antenna_typ.lib", fast = "build/flow/duc_antenna/abstract/duc_antenna_fast.lib" }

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
