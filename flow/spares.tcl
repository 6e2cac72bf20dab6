# ---------------------------------------------------------------
# spares.tcl
# Spare cell clusters over the register areas
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/scan.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/4_global_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clusters are planned a little inside the reach, since legalization
# moves their cells by a few microns.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set plan_reach [expr {round(0.9 * $reach)}]

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------
# Registers and their clocks
# ---------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $inst]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { utl::error FLW 80 "no clock port behind [$inst getName]" }
    lappend registers [list $inst $clock {*}[centre $inst]]
}

# ---------------------------------------------------------------
# Free area
# ---------------------------------------------------------------
# A cluster stands on rows, clear of macro and partition keep-outs and of
# placement blockages. At the top the rows below the partitions are the
# port-buffer band, which stays free too.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set band_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $dbu)}]
    if {[[$inst getMaster] getName] eq "duc_antenna"} {
        set halo [expr {round($::env(FLOORPLAN_PARTITION_HALO) * $dbu)}]
    }
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq "duc_antenna"} {
        set bottom [expr {[$box yMin] - $halo}]
        if {$band_top eq "" || $bottom < $band_top} { set band_top $bottom }
    }
}

array set row_spans {}
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_pitch}]
    lappend row_spans($index) [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

proc row_at {x y} {
    set index [expr {int(floor(double($y - [$::core yMin]) / $::row_pitch))}]
    if {![info exists ::row_spans($index)]} { return "" }
    foreach span $::row_spans($index) {
        lassign $span low high
        if {$x >= $low && $x <= $high} { return $span }
    }
    return ""
}

proc point_free {x y} {
    if {$::band_top ne "" && $y < $::band_top} { return 0 }
    if {[row_at $x $y] eq ""} { return 0 }
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}

# A cluster needs free rows round its centre: half its width each side
# and two rows above and below, which the strip under the notch has.
set margin_x [expr {round(15 * $dbu)}]
set margin_y [expr {round(2 * $row_height * $dbu)}]
proc area_free {x y} {
    foreach dx [list 0 -$::margin_x $::margin_x] {
        foreach dy [list 0 -$::margin_y $::margin_y] {
            if {![point_free [expr {$x + $dx}] [expr {$y + $dy}]]} { return 0 }
        }
    }
    return 1
}

# Nearest free centre to a point, searched outwards in 10 um steps
set search_step [expr {round(10 * $dbu)}]
set search_offsets {}
for {set i -60} {$i <= 60} {incr i} {
    for {set j -60} {$j <= 60} {incr j} {
        lappend search_offsets [list [expr {abs($i) + abs($j)}] $i $j]
    }
}
set search_offsets [lsort -integer -index 0 $search_offsets]
proc free_centre {x y} {
    foreach offset $::search_offsets {
        lassign $offset - i j
        set cx [expr {$x + $i * $::search_step}]
        set cy [expr {$y + $j * $::search_step}]
        if {[area_free $cx $cy]} { return [list $cx $cy] }
    }
    utl::error FLW 82 [format "no free place for a spare cluster near (%.1f, %.1f)" \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Global placement leaves a few registers over keep-outs or in the notch;
# they count at the nearest free place, where legalization puts them.
set moved 0
set registers [lmap register $registers {
    lassign $register inst clock x y
    if {![point_free $x $y]} {
        lassign [free_centre $x $y] x y
        incr moved
    }
    list $inst $clock $x $y
}]
set clocks [lsort -unique [lmap register $registers {lindex $register 1}]]
utl::info FLW 81 "[llength $registers] registers on [join $clocks {, }], $moved off the rows"

proc centroid {entries} {
    set sx 0.0
    set sy 0.0
    foreach entry $entries {
        set sx [expr {$sx + [lindex $entry 2]}]
        set sy [expr {$sy + [lindex $entry 3]}]
    }
    set count [llength $entries]
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# ---------------------------------------------------------------
# Cluster places
# ---------------------------------------------------------------
# Each cluster is a list: name, centre, extra cells, own clock and flops.
set clusters {}

# Extra clusters at the registers that a metal fix is expected to touch.
# Registers spread wider than the reach are split into groups, and each
# group's cluster takes its share of the cells and flops.
proc split_groups {members} {
    for {set count 1} {$count <= 8} {incr count} {
        set centres [list [centroid [lrange $members 0 0]]]
        while {[llength $centres] < $count} {
            set far ""
            set far_distance -1
            foreach member $members {
                set d [tcl::mathfunc::min {*}[lmap centre $centres {distance [lrange $member 2 3] $centre}]]
                if {$d > $far_distance} { set far $member; set far_distance $d }
            }
            lappend centres [lrange $far 2 3]
        }
        for {set pass 0} {$pass < 20} {incr pass} {
            set groups [lrepeat $count {}]
            foreach member $members {
                set best 0
                for {set i 1} {$i < $count} {incr i} {
                    if {[distance [lrange $member 2 3] [lindex $centres $i]] <
                        [distance [lrange $member 2 3] [lindex $centres $best]]} { set best $i }
                }
                lset groups $best [concat [lindex $groups $best] [list $member]]
            }
            set groups [lmap group $groups {if {[llength $group]} {set group} else continue}]
            set centres [lmap group $groups {centroid $group}]
        }
        set worst 0
        foreach group $groups centre $centres {
            foreach member $group { set worst [expr {max($worst, [distance [lrange $member 2 3] $centre])}] }
        }
        if {$worst <= $::plan_reach} { return $groups }
    }
    return $groups
}

# Share of a count for one group of several, in proportion to its size
proc share {total size all} {
    return [expr {int(ceil(double($total) * $size / $all))}]
}

foreach entry $::env(SPARE_EXTRA) {
    lassign [split $entry :] name pattern clock count cells
    set members {}
    foreach register $registers {
        if {[string match $pattern [[lindex $register 0] getName]]} { lappend members $register }
    }
    if {![llength $members]} { utl::error FLW 83 "no register matches $pattern for spare cluster $name" }
    set groups [split_groups $members]
    set index 0
    foreach group $groups {
        set size [llength $group]
        set extra {}
        foreach item [split $cells ,] {
            lassign [split $item *] master times
            for {set i 0} {$i < [share $times $size [llength $members]]} {incr i} { lappend extra $master }
        }
        set label [expr {[llength $groups] > 1 ? "$name$index" : $name}]
        # Flops are shared too, but each group keeps at least twice the
        # grid's own count.
        set flops [expr {max([share $count $size [llength $members]], min($count, 2 * $::env(SPARE_FLOPS)))}]
        lappend clusters [list $label [free_centre {*}[centroid $group]] $extra [list $clock $flops]]
        incr index
    }
}

# A grid over the register areas: one cluster in each grid cell that holds
# registers, at their centroid
set x0 [$core xMin]
set y0 [$core yMin]
array set cells_of {}
foreach register $registers {
    lassign $register - - x y
    lappend cells_of([expr {($x - $x0) / $pitch}],[expr {($y - $y0) / $pitch}]) $register
}
set grid_keys [lsort -dictionary [array names cells_of]]

proc nearest_distance {point} {
    set best ""
    foreach cluster $::clusters {
        set d [distance $point [lindex $cluster 1]]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

set index 0
foreach key $grid_keys {
    set centre [free_centre {*}[centroid $cells_of($key)]]
    # A cell whose registers an extra cluster already serves gets none.
    set served 1
    foreach register $cells_of($key) {
        if {[nearest_distance [lrange $register 2 3]] > $plan_reach} { set served 0; break }
    }
    if {$served} continue
    lappend clusters [list [format c%02d $index] $centre {} {}]
    incr index
}

# Registers still out of reach get a cluster at the centroid of their
# uncovered neighbours.
for {set round 0} {$round < 50} {incr round} {
    set worst ""
    set worst_distance 0
    foreach register $registers {
        set d [nearest_distance [lrange $register 2 3]]
        if {$d > $worst_distance} {
            set worst $register
            set worst_distance $d
        }
    }
    if {$worst_distance <= $plan_reach} break
    set group {}
    foreach register $registers {
        if {[distance [lrange $register 2 3] [lrange $worst 2 3]] <= $plan_reach / 2 &&
            [nearest_distance [lrange $register 2 3]] > $plan_reach} { lappend group $register }
    }
    lappend clusters [list [format c%02d $index] [free_centre {*}[centroid $group]] {} {}]
    incr index
}

# ---------------------------------------------------------------
# Spare flops by clock
# ---------------------------------------------------------------
# Every cluster with registers in reach takes flops of the clock that most
# of them use. Further clocks go to the clusters that cover most of their
# registers still out of reach, and a cluster with no register of a clock
# in reach never gets its flops, so no leaf runs to an empty area.
array set hosts {}
array set in_reach {}
set cluster_index 0
foreach cluster $clusters {
    lassign $cluster name centre extra own
    array unset count_by
    foreach register $registers {
        if {[distance [lrange $register 2 3] $centre] <= $plan_reach} {
            lappend in_reach($name,[lindex $register 1]) $register
            incr count_by([lindex $register 1])
        }
    }
    if {[llength $own]} {
        set hosts($name) [list [lindex $own 0]]
    } elseif {[array size count_by]} {
        set best ""
        foreach clock [array names count_by] {
            if {$best eq "" || $count_by($clock) > $count_by($best)} { set best $clock }
        }
        set hosts($name) [list $best]
    } else {
        set hosts($name) {}
    }
}

foreach clock $clocks {
    set uncovered {}
    foreach register $registers {
        if {[lindex $register 1] ne $clock} continue
        set covered 0
        foreach cluster $clusters {
            set name [lindex $cluster 0]
            if {$clock in $hosts($name) && [distance [lrange $register 2 3] [lindex $cluster 1]] <= $plan_reach} {
                set covered 1
                break
            }
        }
        if {!$covered} { lappend uncovered $register }
    }
    while {[llength $uncovered]} {
        set best ""
        set best_count 0
        foreach cluster $clusters {
            set name [lindex $cluster 0]
            if {$clock in $hosts($name)} continue
            set count 0
            foreach register $uncovered {
                if {[distance [lrange $register 2 3] [lindex $cluster 1]] <= $plan_reach} { incr count }
            }
            if {$count > $best_count} {
                set best $cluster
                set best_count $count
            }
        }
        if {$best eq ""} { utl::error FLW 84 "[llength $uncovered] $clock registers have no spare cluster in reach" }
        lappend hosts([lindex $best 0]) $clock
        set rest {}
        foreach register $uncovered {
            if {[distance [lrange $register 2 3] [lindex $best 1]] > $plan_reach} { lappend rest $register }
        }
        set uncovered $rest
    }
}

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------
# Short names of the cell kinds in instance names
proc kind_of {master} {
    set kinds {
        sg13g2_antennanp diode sg13g2_dlygate4sd3_1 dlygate sg13g2_tielo tie sg13g2_tiehi tie
        sg13g2_buf_1 buf1 sg13g2_buf_2 buf2 sg13g2_buf_4 buf4 sg13g2_buf_8 buf8
    }
    if {[dict exists $kinds $master]} { return [dict get $kinds $master] }
    if {$master eq $::env(SPARE_FLOP)} { return flop }
    regsub {^sg13g2_} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 85 "no master $name for spare cells" }
    return $master
}

# Cells are laid out in rows of the cluster's width from its centre, each
# tie ahead of the inputs it holds, and legalized with the rest in the
# placement stage.
set cluster_width [expr {round(30 * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
proc start_cluster {x y} {
    set ::layout [list $x $y [expr {$x - $::cluster_width / 2}] 0]
}
proc place_here {inst} {
    lassign $::layout cx cy x step
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $cx + $::cluster_width / 2} {
        # Rows alternate above and below the centre row.
        incr step
        set x [expr {$cx - $::cluster_width / 2}]
    }
    set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
    set y [expr {$cy + $offset * $::row_pitch}]
    set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_pitch) * $::row_pitch}]
    set span [row_at $x $y]
    $inst setOrient [expr {$span eq "" ? "R0" : [lindex $span 3]}]
    $inst setLocation [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_step) * $::site_step}] $y
    $inst setPlacementStatus PLACED
    set ::layout [list $cx $cy [expr {$x + $width}] $step]
}
set tie_master [master_of $::env(SPARE_TIE)]
set flop_master [master_of $::env(SPARE_FLOP)]
set tie_loads $::env(SPARE_TIE_LOADS)
set report {}
set spare_cells 0
set spare_flops 0
set spare_ties 0
set spare_area 0.0
set tie_nets {}
set protected {}

foreach cluster $clusters {
    lassign $cluster name centre extra own
    lassign $centre cx cy
    set prefix spare_${design}_$name
    set members [concat $::env(SPARE_GATES) $extra]

    # Flops of each hosted clock, clocked from the nearest register's net
    set flops {}
    foreach clock $hosts($name) {
        set count $::env(SPARE_FLOPS)
        if {[llength $own] && [lindex $own 0] eq $clock} { set count [lindex $own 1] }
        set nearest ""
        foreach register $registers {
            if {[lindex $register 1] ne $clock} continue
            set d [distance [lrange $register 2 3] $centre]
            if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d [lindex $register 0]] }
        }
        set clock_net [[[lindex $nearest 1] findITerm CLK] getNet]
        for {set i 0} {$i < $count} {incr i} { lappend flops [list $clock $clock_net] }
    }

    array unset serial
    set tie_net ""
    set tie_used $tie_loads
    start_cluster $cx $cy

    set kinds {}
    foreach entry [concat $members [lmap flop $flops {list flop {*}$flop}]] {
        if {[lindex $entry 0] eq "flop"} {
            lassign $entry - clock clock_net
            set master $flop_master
        } else {
            set master [master_of $entry]
        }
        set kind [kind_of [$master getName]]
        if {![info exists serial($kind)]} { set serial($kind) 0 }
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$serial($kind)]
        incr serial($kind)
        lappend kinds $kind

        # Every input on a tie of the cluster, the clock on its tree
        foreach mterm [$master getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getName] eq "CLK" && $kind eq "flop"} {
                $iterm connect $clock_net
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {$tie_used >= $tie_loads} {
                set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$spare_ties]
                set tie_net [odb::dbNet_create $block ${prefix}_tie_${spare_ties}_net]
                [$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net
                lappend protected $tie
                lappend tie_nets $tie_net
                place_here $tie
                incr spare_ties
                set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
                set tie_used 0
            }
            $iterm connect $tie_net
            incr tie_used
        }
        place_here $inst
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

        # Flops stay free until the trees are built, since the tree builder
        # stops on a dont_touch sink.
        if {$kind eq "flop"} {
            incr spare_flops
        } else {
            lappend protected $inst
            incr spare_cells
        }
    }

    set mix {}
    foreach kind [lsort -unique $kinds] { lappend mix "$kind [llength [lsearch -all $kinds $kind]]" }
    lappend report [format "%-6s %9.2f %9.2f  %-18s %s" $name [expr {$cx / double($dbu)}] \
        [expr {$cy / double($dbu)}] [join $hosts($name) ,] [join $mix ", "]]
}

# Every spare flop must be a sink of its clock's tree.
foreach inst [$block getInsts] {
    if {[string match spare_${design}_*_flop_* [$inst getName]] &&
        [clock_source [$inst findITerm CLK]] eq ""} {
        utl::error FLW 88 "spare flop [$inst getName] has no clock"
    }
}

# Gates, diodes, ties and tie nets are dont_touch from here on, so that
# no repair resizes, buffers or removes them. Supply connection skips
# dont_touch cells, so it comes first.
global_connect
foreach inst $protected { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr placed_cells
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set with [expr {100 * ($cell_area + $macro_area) / $core_area}]
set without [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]
set spare_total [expr {$spare_cells + $spare_flops + $spare_ties}]

file mkdir $out/reports
set channel [open $out/reports/spares.txt w]
puts $channel [format "%-6s %9s %9s  %-18s %s" cluster x y clocks cells]
foreach line $report { puts $channel $line }
puts $channel ""
puts $channel [format "clusters %d, spare gates and diodes %d, spare flops %d, tie cells %d, area %.1f um2" \
    [llength $clusters] $spare_cells $spare_flops $spare_ties $spare_area]
puts $channel [format "cells %d with spares, %d without" $placed_cells [expr {$placed_cells - $spare_total}]]
puts $channel [format "utilization %.2f%% with spares, %.2f%% without" $with $without]
close $channel
utl::info FLW 86 [format "%d spare clusters: %d gates and diodes, %d flops, %d ties, %.0f um2; utilization %.2f%% (%.2f%% without)" \
    [llength $clusters] $spare_cells $spare_flops $spare_ties $spare_area $with $without]

write_db $out/4_spares.odb
