# ---------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and extracted timing
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/8_route.odb
global_connect
check_supplies {VDD VSS}

# Hand-off views
# They are written ahead of extraction, which drops the router's patches.
write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v
write_verilog -include_pwr_gnd $out/9_final_power.v

# Extracted timing
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The extraction is read back, because in a session of several corners
# extract_parasitics annotates only the first one.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/9_final.spef
read_spef $out/9_final.spef
report_placed_timing $out/reports final
report_clock_latencies $out/reports final
