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

# Each spare cluster is fenced where its cells were legalized: the placer
# then keeps every other cell out of the box of its spares, clock and
# repair buffers included, so that the tie wires, routed ahead of the
# other nets on Metal1 and Metal2 (ties.tcl), cover no other cell's pins.
set block [ord::get_db_block]
array unset fence_box
array unset fence_insts
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists fence_box($cluster)]} {
        lassign $fence_box($cluster) x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set fence_box($cluster) $edges
    lappend fence_insts($cluster) $inst
}
# Clusters whose boxes overlap share one fence.
set merged 1
while {$merged} {
    set merged 0
    foreach a [lsort [array names fence_box]] {
        foreach b [lsort [array names fence_box]] {
            if {$a eq $b || ![info exists fence_box($a)] || ![info exists fence_box($b)]} continue
            lassign $fence_box($a) ax0 ay0 ax1 ay1
            lassign $fence_box($b) bx0 by0 bx1 by1
            if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} continue
            set fence_box($a) [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                                   [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
            lappend fence_insts($a) {*}$fence_insts($b)
            unset fence_box($b) fence_insts($b)
            set merged 1
        }
    }
}
foreach cluster [lsort [array names fence_box]] {
    set region [odb::dbRegion_create $block ${cluster}_fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$fence_box($cluster)
    set group [odb::dbGroup_create $region ${cluster}_fence]
    foreach inst $fence_insts($cluster) { $group addInst $inst }
}
utl::info FLW 99 "[array size fence_box] spare clusters fenced"
detailed_placement
optimize_mirroring
global_connect
check_placement
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_placed_timing $out/reports place
write_db $out/5_place.odb
