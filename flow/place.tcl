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

# Each spare cluster is fenced where its cells were legalized: its spares
# are held in place in an exclusive region over their span in each row,
# which keeps every other cell out, clock and repair buffers included, so
# that the tie wires, routed ahead of the other nets on Metal1 and Metal2
# (ties.tcl), cover no other cell's pins. A box a row keeps the fence off
# the placement blockages that a cluster's bounding box can reach.
set block [ord::get_db_block]
array unset fence_rows
array unset fence_insts
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set span [list [$box xMin] [$box xMax] [$box yMax]]
    if {[info exists fence_rows($cluster)] && [dict exists $fence_rows($cluster) $y]} {
        lassign [dict get $fence_rows($cluster) $y] x0 x1
        set span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] [$box yMax]]
    }
    dict set fence_rows($cluster) $y $span
    lappend fence_insts($cluster) $inst
}

# Clusters that share a stretch of a row share one fence.
proc fences_meet {a b} {
    dict for {y span} $a {
        if {![dict exists $b $y]} continue
        lassign $span ax0 ax1
        lassign [dict get $b $y] bx0 bx1
        if {$ax0 < $bx1 && $bx0 < $ax1} { return 1 }
    }
    return 0
}
set merged 1
while {$merged} {
    set merged 0
    foreach a [lsort [array names fence_rows]] {
        foreach b [lsort [array names fence_rows]] {
            if {$a eq $b || ![info exists fence_rows($a)] || ![info exists fence_rows($b)]} continue
            if {![fences_meet $fence_rows($a) $fence_rows($b)]} continue
            dict for {y span} $fence_rows($b) {
                if {[dict exists $fence_rows($a) $y]} {
                    lassign [dict get $fence_rows($a) $y] x0 x1 top
                    set span [list [expr {min($x0, [lindex $span 0])}] [expr {max($x1, [lindex $span 1])}] $top]
                }
                dict set fence_rows($a) $y $span
            }
            lappend fence_insts($a) {*}$fence_insts($b)
            unset fence_rows($b) fence_insts($b)
            set merged 1
        }
    }
}
set fenced 0
foreach cluster [lsort [array names fence_rows]] {
    set region [odb::dbRegion_create $block ${cluster}_fence]
    $region setRegionType EXCLUSIVE
    dict for {y span} $fence_rows($cluster) {
        lassign $span x0 x1 top
        odb::dbBox_create $region $x0 $y $x1 $top
    }
    set group [odb::dbGroup_create $region ${cluster}_fence]
    foreach inst $fence_insts($cluster) {
        $group addInst $inst
        $inst setPlacementStatus FIRM
        incr fenced
    }
}
utl::info FLW 99 "[array size fence_rows] spare fences hold $fenced spares"
detailed_placement
optimize_mirroring
global_connect
check_placement
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_placed_timing $out/reports place
write_db $out/5_place.odb
