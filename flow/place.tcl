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
# are held in place in an exclusive region over the rows of their bounding
# box, which keeps every other cell out, clock and repair buffers included,
# so that the tie wires, routed ahead of the other nets on Metal1 and
# Metal2 (ties.tcl), cover no other cell's pins. A fence over the spares'
# span in each row alone let the tie wires pass over other cells between
# the rows, with shorts that the main route could not remove. A row of the
# box that meets a placement blockage or a macro keeps only the spares'
# own span, so that no spare is left off its row.
set block [ord::get_db_block]
set obstacles {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc meets_obstacle {x0 y0 x1 y1} {
    foreach obstacle $::obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
    }
    return 0
}

array unset spans
array unset fence_insts
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    set span [list [$box xMin] [$box xMax] [$box yMax]]
    if {[info exists spans($cluster)] && [dict exists $spans($cluster) $y]} {
        lassign [dict get $spans($cluster) $y] x0 x1
        set span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] [$box yMax]]
    }
    dict set spans($cluster) $y $span
    lappend fence_insts($cluster) $inst
}
array unset fence_rows
foreach cluster [array names spans] {
    set x0 {}; set x1 {}; set y0 {}; set y1 {}
    dict for {y span} $spans($cluster) {
        lassign $span sx0 sx1 top
        set x0 [expr {$x0 eq "" ? $sx0 : min($x0, $sx0)}]
        set x1 [expr {$x1 eq "" ? $sx1 : max($x1, $sx1)}]
        set y0 [expr {$y0 eq "" ? $y : min($y0, $y)}]
        set y1 [expr {$y1 eq "" ? $top : max($y1, $top)}]
    }
    set fence_rows($cluster) {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {$y < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set rx0 [expr {max($x0, [$box xMin])}]
        set rx1 [expr {min($x1, [$box xMax])}]
        if {[meets_obstacle $rx0 $y $rx1 [$box yMax]]} {
            if {![dict exists $spans($cluster) $y]} continue
            lassign [dict get $spans($cluster) $y] rx0 rx1
        }
        dict set fence_rows($cluster) $y [list $rx0 $rx1 [$box yMax]]
    }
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
