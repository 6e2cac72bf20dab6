# ---------------------------------------------------------------
# place.tcl
# Electrical repair, detailed placement and placed timing
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
set out $::env(BUILD_DIR)/$::env(DESIGN)

read_views $::env(MACROS)
read_db $out/4_spares.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Slew, capacitance, fanout and setup
# Nets that cross the top are split into lengths that a buffer drives
# with a sharp edge, so that none reaches global route on a weak driver.
# Gain buffering splits every wide fanout whether or not timing needs it,
# and its buffers switch with their nets, so a level may leave it out.
set options {}
if {$::env(PLACE_BUFFER_GAIN) > 0} { lappend options -buffer_gain $::env(PLACE_BUFFER_GAIN) }
if {$::env(PLACE_MAX_WIRE_LENGTH) > 0} { lappend options -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) }
repair_design {*}$options
repair_timing -setup

# Legal placement
detailed_placement
optimize_mirroring
global_connect
check_placement
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_placed_timing $out/reports place
write_db $out/5_place.odb
