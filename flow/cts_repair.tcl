# ---------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair on the built tree
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/6_cts_tree.odb
set_dont_use $dont_use_cells
set_wire_parasitics

# Port budgets
# With the tree built the SDC counts port delays from the mean clock
# arrival, so it is read again before any timing repair.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_latencies $out/reports cts_before_repair
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
global_connect
check_placement
check_supplies {VDD VSS}

estimate_parasitics -placement
report_placed_timing $out/reports cts
report_clock_latencies $out/reports cts
write_db $out/6_cts.odb
