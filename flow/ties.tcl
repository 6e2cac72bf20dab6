# ---------------------------------------------------------------
# ties.tcl
# The spare clusters' tie nets, routed alone on Metal1 and Metal2
# ---------------------------------------------------------------
# The router keeps the first layer range of a session, and with the
# whole range it took Metal3 for most tie nets, even with their guides
# moved down, so they are routed here on their own, ahead of the rest
# (route.tcl holds them as they are).

source flow/platform.tcl
source flow/tie_routes.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/7_global_route.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]

set ties [spare_tie_nets $block]
foreach net $ties { set is_tie([$net getName]) 1 }

# Every other net's guides are kept aside, so that the router takes the
# tie nets alone, and given back afterwards.
set kept {}
foreach net [$block getNets] {
    if {[info exists is_tie([$net getName])]} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
        lappend kept $net $guides
        $net clearGuides
    }
}

# Each tie guide above Metal2 is moved down to Metal2 and Metal1, and no
# guide leads a via above Metal2.
set moved 0
foreach net $ties {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set level [[$guide getLayer] getRoutingLevel]
        if {$level <= 2} {
            dict set guides [list [[$guide getLayer] getName] {*}$rect] [$guide isConnectedToTerm]
        } else {
            foreach layer {Metal1 Metal2} {
                if {![dict exists $guides [list $layer {*}$rect]]} { dict set guides [list $layer {*}$rect] 0 }
            }
            incr moved
        }
    }
    $net clearGuides
    dict for {key term} $guides {
        lassign $key layer_name x0 y0 x1 y1
        set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] $metal2 [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm $term
    }
}
utl::info FLW 97 "[llength $ties] spare tie nets routed alone, $moved guides moved down to Metal1 and Metal2"

# Every pin of another net in or near a cluster keeps its column of
# Metal2 for the wire that comes later: an obstruction over the pin, for
# this route alone. These are the spare flops' clock pins, and the pins of
# other cells beside the fences, such as in a row that a blockage keeps
# out of the fence or at a clock tap held in place. Without them, tie wires
# over such pins left shorts that the main route could not remove.
set near [expr {round(10 * [$block getDbUnitsPerMicron])}]
array unset cluster_box
foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists cluster_box($cluster)]} {
        lassign $cluster_box($cluster) x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set cluster_box($cluster) $edges
}
set areas {}
foreach cluster [array names cluster_box] {
    lassign $cluster_box($cluster) x0 y0 x1 y1
    lappend areas [list [expr {$x0 - $near}] [expr {$y0 - $near}] [expr {$x1 + $near}] [expr {$y1 + $near}]]
}
set keepouts {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set close 0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set close 1; break }
    }
    if {!$close} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists is_tie([$net getName])]} continue
        set pin [$iterm getBBox]
        lappend keepouts [odb::dbObstruction_create $block $metal2 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
}
utl::info FLW 90 "[llength $keepouts] pins of other nets within 10 um of a cluster kept clear of tie wires"

file mkdir $out/reports
set_routing_layers -signal Metal1-Metal2 -clock Metal1-Metal2
detailed_route -output_drc $out/reports/ties_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
judge_route_report $out/reports/ties_drc.rpt ties
judge_tie_layers $ties ties
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# Only the tie nets keep wires from this route. With Metal2 as its top
# layer the router also reached down from ports above it: the partition's
# unused scan_mode port on Metal3 got a via to a Metal2 pad below the
# minimum area, which the main route kept.
set strays {}
foreach net [$block getNets] {
    if {[info exists is_tie([$net getName])] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend strays [$net getName]
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 89 "wires of [llength $strays] other nets removed [lrange $strays 0 4]"

# The other nets' guides given back
foreach {net guides} $kept {
    foreach entry $guides {
        lassign $entry layer via x0 y0 x1 y1 congested jumper term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}
utl::info FLW 98 "guides of [expr {[llength $kept] / 2}] other nets given back"

write_db $out/7_ties.odb
