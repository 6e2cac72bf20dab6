# ---------------------------------------------------------------
# floorplan.tcl
# Netlist to outline, macros, pins and scan flops
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/outline.tcl
source flow/checks.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_verilog $out/1_synth.v
link_design $design
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
check_constraints
set block [ord::get_db_block]

# Netlist clean-up
# ABC sizes its buffers for a guessed load; the resizer places better
# ones once wire lengths are known.
remove_buffers
foreach tie [list $tie_low_cell $tie_high_cell] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Scan flops
# The swap runs ahead of the power grid, after which it fails on this kit.
# Their scan inputs stay open until the chains are stitched by location.
scan_replace

# Outline, macros and pins of this level
source flow/floorplan_$design.tcl

# Checks
check_macros
report_design_area

write_db $out/2_floorplan.odb
