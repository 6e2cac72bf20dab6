# ---------------------------------------------------------------
# route.tcl
# Detailed routing with antenna rounds
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/tie_routes.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/7_ties.odb

# The spare tie nets, routed on Metal1 and Metal2 by ties.tcl, are held
# as fixed shapes through every round below.
set ties [spare_tie_nets [ord::get_db_block]]
hold_tie_nets $ties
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
# The checker leaves out a pin's own metal (a ratio of 2.8 on a flop's
# reset pin), and repair_antennas takes no margin on detailed routes. A
# pin read within ROUTE_ANTENNA_MARGIN percent of the limit, with no
# diffusion joined yet, therefore gets a diode beside it. The checker's
# verbose report lists every net only when none breaks the limit, so
# those pins are taken in a round of their own.
set antenna_margin 0
if {[info exists ::env(ROUTE_ANTENNA_MARGIN)]} { set antenna_margin $::env(ROUTE_ANTENNA_MARGIN) }

proc near_limit_pins {report margin} {
    check_antennas -verbose -report_file $report
    set pins {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        regexp {^\s*Pin:\s+(\S+)} $line -> pin
        regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio
        if {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0 &&
            $ratio >= $limit * (1.0 - $margin / 100.0) && $ratio < $limit} {
            dict set pins $pin 1
        }
    }
    close $stream
    return [dict keys $pins]
}

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set near_diodes 0
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    set near_pins {}
    if {!$violations && $antenna_margin > 0} {
        set near_pins [near_limit_pins $out/reports/route_antennas_near.txt $antenna_margin]
    }
    if {!$violations && ![llength $near_pins]} break

    remove_fillers
    if {$violations} {
        repair_antennas -iterations 1
    } else {
        # the router takes a new pin only with a guide to it
        global_route -start_incremental
        foreach name $near_pins {
            set iterm [[ord::get_db_block] findITerm $name]
            set pin [$iterm getBBox]
            set inst [odb::dbInst_create [ord::get_db_block] $diode near_limit_diode_$near_diodes]
            $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect [$iterm getNet]
            incr near_diodes
        }
        detailed_placement
        global_route -end_incremental
        utl::info FLW 58 "[llength $near_pins] pins within $antenna_margin% of the antenna limit get a diode"
    }
    filler_placement $::env(ROUTE_FILL_CELLS)
    detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/route_antennas.txt

release_tie_nets $ties
judge_tie_layers $ties route
write_db $out/8_route.odb
