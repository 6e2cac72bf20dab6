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
