# ---------------------------------------------------------------
# global_route.tcl
# Global routing, antenna repair and fill
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/6_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics

# Layer capacity
# Metal2 and Metal3 carry the cell pins' escapes, so they are kept
# light to shorten detailed routing.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}

# Level hook, such as diodes at a block's pins
set level_script flow/global_route_$design.tcl
if {[file exists $level_script]} {
    source $level_script
}

# Diodes at macro inputs
# The antenna checker leaves out the metal that a macro's LEF gives inside
# each input (a ratio of up to 82 on the kit SRAMs' address pins), so a net
# it passes can break the rule in the GDS. Each such input that logic
# drives gets a diode just outside the macro edge nearest its pin, even
# where its net has one at another macro.
if {[info exists ::env(ROUTE_MACRO_DIODE)] && $::env(ROUTE_MACRO_DIODE) ne ""} {
    lassign $::env(ROUTE_MACRO_DIODE) diode_name diode_pin
    set macro_diode [[ord::get_db] findMaster $diode_name]
    set tie_cells   [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]
    set macro_diodes 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {![[$iterm getMTerm] hasDefaultAntennaModel]} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] in $tie_cells} { set tied 1 }
            }
            if {$tied} continue

            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set edges [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
            switch [lindex [lsort -stride 2 -integer $edges] 1] {
                bottom { set y [expr {[$box yMin] - [$macro_diode getHeight]}] }
                top    { set y [$box yMax] }
                left   { set x [expr {[$box xMin] - [$macro_diode getWidth]}] }
                right  { set x [$box xMax] }
            }
            set inst [odb::dbInst_create [ord::get_db_block] $macro_diode macro_diode_$macro_diodes]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm $diode_pin] connect $net
            incr macro_diodes
        }
    }
    utl::info FLW 51 "$macro_diodes diodes at macro inputs"
    detailed_placement
    global_connect
}

# Routing and its congestion
file mkdir $out/reports
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose

# Repair on routed wire lengths
# Extraction read up to a third more load on the SRAM outputs than these
# estimates, so slew and load are repaired with margins.
# Extraction after routing found the clocks about 0.3 ns faster than these
# estimates, and hold at the fast corner 0.08 ns worse, so hold is repaired
# here with a wider margin than after the tree.
estimate_parasitics -global_routing
report_placed_timing $out/reports global_route_before_repair
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt

# Hold repair puts delay cells on nets whose loads lie far apart, and the
# rerouted nets come back longer, so slew and load are repaired once more
# on the new routes, and setup after that.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt

# Antennas
# Sign-off's antenna check read up to 14% more than this one on a top net,
# so the repair aims 30% under the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $out/reports/grt_antennas.txt

# Fill
# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
# Placement blockages that only kept logic out of reserved rows go, so
# the fill goes there too. Those around a macro stay: fill in a frame
# buffer's keep-out stood closer to its N-well than NW.b1 allows (116
# markers at sign-off, run 7).
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSystemReserved]} continue
    set box [$blockage getBBox]
    set around_macro 0
    foreach macro $macro_boxes {
        if {[$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax] &&
            [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} { set around_macro 1 }
    }
    if {!$around_macro} { odb::dbBlockage_destroy $blockage }
}
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_placed_timing $out/reports global_route
write_db $out/7_global_route.odb
