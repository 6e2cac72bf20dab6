# ---------------------------------------------------------------
# caracara_duc.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------

include = ["signoff/caracara_duc.limits.toml", "signoff/caracara_duc.common.toml"]
design  = "design.json"

# the flow's build folder; make passes its own with -D
[vars]
flow  = "build/flow"
stage = "9_final"
views = "abstract"

[files]
synth = "$flow/caracara_duc/1_synth.v"
odb   = "$flow/caracara_duc/$stage.odb"
gds   = "$flow/caracara_duc/9_final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# views of the routed partition, extracted, one corner a session
[[macro]]
name = "duc_antenna"
lef  = "$flow/duc_antenna/$views/duc_antenna.lef"
gds  = "$flow/duc_antenna/9_final.gds"
lib  = { slow = "$flow/duc_antenna/$views/duc_antenna_slow.lib", typical = "$flow/duc_antenna/$views/duc_antenna_typ.lib", fast = "$flow/duc_antenna/$views/duc_antenna_fast.lib" }

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
# 12% under release 1.3's 242.1 mW; each partition counts at its own
# run's figure, so this is the block's power
[[goal]]
figure = "power_mw"
max    = 213

# the release latency of release 1.3
[[goal]]
figure = "bench_release_latency_cycles"
min    = 39
max    = 39
