# ---------------------------------------------------------------
# caracara_duc_eco.toml
# Sign-off configuration of the top with the ECO partition
# ---------------------------------------------------------------

include = ["signoff/caracara_duc.limits.toml", "signoff/caracara_duc.common.toml"]
design  = "designs/caracara_duc_eco.json"

# the ECO's build folder, the release's, and the partition's ECO
# sign-off run; make passes its own with -D
[vars]
flow      = "build/flow-eco"
release   = "build/flow"
partition = "build/signoff-runs/antenna-eco"
stage     = "9_final"
views     = "abstract"

[files]
# the top's netlist is the release's; only its partition views change
synth = "$release/caracara_duc/1_synth.v"
odb   = "$flow/caracara_duc/$stage.odb"
gds   = "$flow/caracara_duc/9_final.gds"

# ---------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------
# The top's netlist and wiring are the release's; only the partition's
# views and GDS change.
[frozen]
start  = "$release/caracara_duc/9_final.odb"
keep   = ["netlist", "placement", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# cells that the ECO removes, as the failure prints them
except = []

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# views of the ECO partition, extracted, one corner a session, and
# the partition's own ECO sign-off run
[[macro]]
name   = "duc_antenna"
lef    = "$flow/duc_antenna/$views/duc_antenna.lef"
gds    = "$flow/duc_antenna/9_final.gds"
lib    = { slow = "$flow/duc_antenna/$views/duc_antenna_slow.lib", typical = "$flow/duc_antenna/$views/duc_antenna_typ.lib", fast = "$flow/duc_antenna/$views/duc_antenna_fast.lib" }
report = "$partition/report.json"

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# the release's latency, unchanged by the format stage
[[goal]]
figure = "bench_release_latency_cycles"
min    = 39
max    = 39
