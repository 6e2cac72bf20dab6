# ---------------------------------------------------------------
# route.tcl
# Detailed routing with antenna rounds
# ---------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/7_global_route.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# Routing
file mkdir $out/reports
set route_args [list -output_drc $out/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

write_db $out/8_route_first.odb

# Antenna rounds
# The fill leaves no room for a diode, so it is taken out around each
# round. Each round sends the router back to its first passes, so the
# rounds are few.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 30
    filler_placement $::env(ROUTE_FILL_CELLS)
    detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/route_antennas.txt

write_db $out/8_route.odb
