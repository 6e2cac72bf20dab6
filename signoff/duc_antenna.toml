# ---------------------------------------------------------------
# duc_antenna.toml
# Sign-off configuration of the antenna partition
# ---------------------------------------------------------------

include = ["signoff/duc_antenna.limits.toml", "signoff/duc_antenna.common.toml"]
design  = "designs/duc_antenna.json"

# the flow's build folder; make passes its own with -D
[vars]
flow  = "build/flow"
stage = "9_final"

[files]
synth = "$flow/duc_antenna/1_synth.v"
odb   = "$flow/duc_antenna/$stage.odb"
gds   = "$flow/duc_antenna/9_final.gds"

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
# 12% under release 1.3's 54.1 mW in the workload window, typical corner
[[goal]]
figure = "power_mw"
max    = 47.6

# the release latency of release 1.3
[[goal]]
figure = "bench_release_latency_cycles"
min    = 39
max    = 39
