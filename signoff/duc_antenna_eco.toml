# ---------------------------------------------------------------
# duc_antenna_eco.toml
# Sign-off configuration of the partition's format ECO
# ---------------------------------------------------------------

include = ["signoff/duc_antenna.limits.toml", "signoff/duc_antenna.common.toml"]
design  = "designs/duc_antenna_eco.json"

# the ECO's build folder and the release's; make passes its own with -D
[vars]
flow    = "build/flow-eco"
release = "build/flow"
stage   = "9_final"

[files]
synth = "$flow/duc_antenna/1_synth.v"
odb   = "$flow/duc_antenna/$stage.odb"
gds   = "$flow/duc_antenna/9_final.gds"

# ---------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------
# New cells go into free sites; every released cell keeps its place.
[frozen]
start  = "$release/duc_antenna/9_final.odb"
keep   = ["pins", "outline", "placement"]
# The ECO stage removes the released cones of read_shift bits 0 and 1 of
# the ring node, which the patch replaces and nothing else reads
# (reports/eco_cells.txt of the stage).
except = ["_61530_", "_61531_", "_61545_", "_61546_", "_61547_", "_61548_", "_61549_", "_61552_",
          "_61553_", "_61556_", "_61559_", "_61560_", "_61561_", "_61562_", "_61563_", "_61564_"]
reason = "the ring node's read-data cone of bits 0 and 1, replaced by the patch's and read by nothing after it; every other start cell keeps its place"

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 160

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600

# the release's latency, unchanged by the format stage
[[goal]]
figure = "bench_release_latency_cycles"
min    = 39
max    = 39

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# The held pair loads only while the synchronised pair is settled and
# the antenna is stopped, so a half-crossed write is never taken.
[[crossing]]
scheme = "synchroniser"
from   = ["u_format_hold.g_sync[*].u_sync.async_in"]
reason = "output format bits; two-flop synchroniser per bit, held pair loaded only when the synchronised pair is settled and the antenna stopped (Specification, section 4.7)"
