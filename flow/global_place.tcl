# ---------------------------------------------------------------
# global_place.tcl
# Global placement and scan chain stitching
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/scan.tcl
set out $::env(BUILD_DIR)/$::env(DESIGN)

read_views $::env(MACROS)
read_db $out/3_pdn.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_parasitics

# Placement
global_placement -skip_io -density $::env(PLACE_DENSITY) -timing_driven

# Scan chains
stitch_scan_chains $::env(PLACE_SCAN_CHAINS) $::env(PLACE_SCAN_ENABLE) $::env(PLACE_SCAN_MAX_LENGTH)
check_constraints

write_db $out/4_global_place.odb
