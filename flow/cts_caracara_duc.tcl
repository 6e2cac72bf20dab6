# ---------------------------------------------------------------
# cts_caracara_duc.tcl
# Top clock trunk, antenna gate trunks and balanced leaves
# ---------------------------------------------------------------

source flow/outline.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um_of {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre_of {box} {
    return [list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# One buffer at a point in um, driven by a net; the loads move to its
# output. A net never takes the name of a cell, since SPEF readers take
# the net's inner nodes (name:N) for that cell's pins.
# The buffer takes the nearest free sites of a row and is fixed there, so
# that legalization moves the logic around it instead of pushing it out
# of a crowded region, away from its trunk.
# Fixed cells, macros and placement blockages, as boxes that a claimed
# site must not overlap; each claim joins them.
set ::claimed {}
foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend ::claimed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend ::claimed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

proc claim_site {inst x y} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    # A point near a row's end, as in a channel, takes the row's last sites.
    set rows {}
    foreach row [$::block getRows] {
        if {[string match band_* [$row getName]]} continue
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} continue
        set rx [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
        if {abs($rx - $x) > 20 * $height} continue
        lappend rows [list [expr {abs([$box yMin] - $y) + abs($rx - $x)}] $row $rx]
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 5] {
        lassign $entry distance row rx
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set cx [expr {[$box xMin] + (($rx - [$box xMin]) / $site) * $site}]
        set cy [$box yMin]
        for {set step 0} {$step < 100 && $cx + $width <= [$box xMax]} {incr step} {
            set free 1
            foreach taken $::claimed {
                lassign $taken low high bottom top
                if {$cx < $high && $cx + $width > $low && $cy < $top && $cy + $height > $bottom} {
                    set free 0
                    set cx [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {$free} {
                lappend ::claimed [list $cx [expr {$cx + $width}] $cy [expr {$cy + $height}]]
                $inst setOrient [$row getOrient]
                $inst setLocation $cx $cy
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    utl::warn FLW 56 [format "%s found no free sites near (%.1f, %.1f) and is left to legalization" \
        [$inst getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_buffer {source loads point cell name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    lassign $point x y
    claim_site $inst [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    [$inst findITerm A] connect $source
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# Buffers at the given points, each driving the next; the loads move to
# the last one. Returns the last net.
proc buffer_chain {source loads points cell prefix} {
    set net $source
    set index 0
    foreach point $points {
        set net [clock_buffer $net {} $point $cell ${prefix}_$index]
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}

# Points every pitch along a path of corners, ending on the last corner
proc points_along {corners count} {
    set length 0.0
    set segments {}
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        lappend segments [list $a $b $step]
        set length [expr {$length + $step}]
    }
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / $count}]
        foreach segment $segments {
            lassign $segment a b step
            if {$along <= $step + 1e-6} {
                set fraction [expr {$step > 0 ? $along / $step : 0}]
                lappend points [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
                                     [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
                break
            }
            set along [expr {$along - $step}]
        }
    }
    return $points
}

proc loads_of {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getName] in $except} continue
        lappend loads $iterm
    }
    return $loads
}

# ---------------------------------------------------------------
# Free paths
# ---------------------------------------------------------------
# A chain of clock buffers needs free sites near each of its points, so
# it follows a path on a grid of cells that lie in a row and clear of the
# macros, partitions and blockages by a margin. Fixed cells are left
# out, since a buffer takes the next free sites beside them.
set path_step 20.0
set path_margin 4.0
set ::row_spans [dict create]
foreach row [$block getRows] {
    if {[string match band_* [$row getName]]} continue
    set box [$row getBBox]
    set key [expr {int(floor([um_of [$box yMin]] / $path_step))}]
    dict lappend ::row_spans $key [list [um_of [$box xMin]] [um_of [$box xMax]]]
}

proc blocked_cells {} {
    global path_step path_margin
    set blocked [dict create]
    foreach taken $::claimed {
        lassign $taken low high bottom top
        if {[um_of [expr {$high - $low}]] < $path_step && [um_of [expr {$top - $bottom}]] < $path_step} continue
        set x0 [expr {int(floor(([um_of $low] - $path_margin) / $path_step - 0.5))}]
        set x1 [expr {int(ceil(([um_of $high] + $path_margin) / $path_step - 0.5))}]
        set y0 [expr {int(floor(([um_of $bottom] - $path_margin) / $path_step - 0.5))}]
        set y1 [expr {int(ceil(([um_of $top] + $path_margin) / $path_step - 0.5))}]
        for {set gx $x0} {$gx <= $x1} {incr gx} {
            set x [expr {($gx + 0.5) * $path_step}]
            if {$x < [um_of $low] - $path_margin || $x > [um_of $high] + $path_margin} continue
            for {set gy $y0} {$gy <= $y1} {incr gy} {
                set y [expr {($gy + 0.5) * $path_step}]
                if {$y < [um_of $bottom] - $path_margin || $y > [um_of $top] + $path_margin} continue
                dict set blocked $gx,$gy 1
            }
        }
    }
    return $blocked
}

proc cell_free {gx gy} {
    global path_step
    if {[dict exists $::blocked $gx,$gy]} { return 0 }
    set x [expr {($gx + 0.5) * $path_step}]
    if {![dict exists $::row_spans $gy]} { return 0 }
    foreach span [dict get $::row_spans $gy] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
    }
    return 0
}

# Shortest path over free grid cells, as corners in um; the end cells
# may be blocked, since a pin lies on the die's edge.
proc free_path {from to} {
    global path_step
    lassign $from fx fy
    lassign $to tx ty
    set ::blocked [blocked_cells]
    set start [list [expr {int($fx / $path_step)}] [expr {int($fy / $path_step)}]]
    set goal  [list [expr {int($tx / $path_step)}] [expr {int($ty / $path_step)}]]
    set parent [dict create $start {}]
    set frontier [list $start]
    set found 0
    while {[llength $frontier] && !$found} {
        set next {}
        foreach cell $frontier {
            lassign $cell gx gy
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set neighbour [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
                if {[dict exists $parent $neighbour]} continue
                if {$neighbour ne $goal && ![cell_free {*}$neighbour]} continue
                dict set parent $neighbour $cell
                if {$neighbour eq $goal} { set found 1; break }
                lappend next $neighbour
            }
            if {$found} break
        }
        set frontier $next
    }
    if {!$found} { return {} }
    set cells [list $goal]
    while {[dict get $parent [lindex $cells 0]] ne {}} {
        set cells [linsert $cells 0 [dict get $parent [lindex $cells 0]]]
    }
    set corners [list $from]
    for {set i 1} {$i < [llength $cells] - 1} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] ax ay
        lassign [lindex $cells $i] bx by
        lassign [lindex $cells [expr {$i + 1}]] cx cy
        if {($bx - $ax) != ($cx - $bx) || ($by - $ay) != ($cy - $by)} {
            lappend corners [list [expr {($bx + 0.5) * $path_step}] [expr {($by + 0.5) * $path_step}]]
        }
    }
    lappend corners $to
    return $corners
}

proc path_length {corners} {
    set length 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# A buffered chain from a driver's net to loads at a point, along a free
# path, with a buffer every chain pitch and the last one at the point.
proc chain_to {source loads from to name} {
    set corners [free_path $from $to]
    if {![llength $corners]} {
        utl::warn FLW 53 [format "no free path for %s from (%.0f, %.0f) to (%.0f, %.0f); straight chain" \
            $name {*}$from {*}$to]
        set corners [list $from [list [lindex $to 0] [lindex $from 1]] $to]
    }
    set length [path_length $corners]
    set count [expr {max(1, int(ceil($length / $::env(CTS_CHAIN_PITCH))))}]
    utl::info FLW 54 [format "%s: %d buffers over %.0f um to (%.0f, %.0f)" $name $count $length {*}$to]
    return [buffer_chain $source $loads [points_along $corners $count] $::trunk_cell $name]
}

# ---------------------------------------------------------------
# Floorplan figures
# ---------------------------------------------------------------
set pitch $::env(CTS_TRUNK_PITCH)
set trunk_cell $::env(CTS_TRUNK_BUFFER)

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FLOORPLAN_CLOCK_GATES)} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_names [lmap gate $gates {$gate getName}]

set partitions {}
foreach entry $::env(FLOORPLAN_PARTITIONS) {
    lappend partitions [$block findInst [lindex [split $entry :] 0]]
}
set strip_low 0
foreach partition $partitions {
    set strip_low [expr {max($strip_low, [um_of [[$partition getBBox] yMax]])}]
}
set half [expr {$strip_low + $top_strip - $::env(FLOORPLAN_BAND_CLEARANCE)}]

# Gate row and the root beside it
set gate_y [lindex [centre_of [[lindex $gates 0] getBBox]] 1]
set gate_xs [lmap gate $gates {lindex [centre_of [$gate getBBox]] 0}]
set root_x [expr {([tcl::mathfunc::min {*}$gate_xs] + [tcl::mathfunc::max {*}$gate_xs]) / 2}]
set root_y [expr {$gate_y - 2 * $row_height}]

# ---------------------------------------------------------------
# Trunk from the pin to the root
# ---------------------------------------------------------------
# Straight up the channel between partitions 1 and 2, then along the
# strip to the root beside the notch corner.
set pin_net [[$block findBTerm clk_dsp] getNet]
lassign [centre_of [[$block findBTerm clk_dsp] getBBox]] pin_x pin_y
set strip_y [expr {($strip_low + $half) / 2}]
set corners [list [list $pin_x $pin_y] [list $pin_x $strip_y] [list $root_x $strip_y] [list $root_x $root_y]]
set length [expr {abs($strip_y - $pin_y) + abs($root_x - $pin_x) + abs($root_y - $strip_y)}]
set count [expr {max(1, int(ceil($length / $pitch)))}]
set root_net [buffer_chain $pin_net [loads_of $pin_net] [points_along $corners $count] $trunk_cell clk_dsp_trunk]
utl::info FLW 40 [format "clk_dsp trunk: %d buffers over %.0f um to the root at (%.0f, %.0f)" \
    $count $length $root_x $root_y]

# ---------------------------------------------------------------
# Trunk routes
# ---------------------------------------------------------------
# Each gated trunk runs along the strip, then down the channel that its
# partition's clock pin faces. All four get the same buffer count, so
# that their delays differ only by the length. An ungated trunk follows
# each route from the root as far as its furthest tap.
set routes {}
set longest 0.0
foreach gate $gates partition $partitions {
    set port [$partition findITerm clk_dsp]
    lassign [centre_of [$port getBBox]] port_x port_y
    set box [$partition getBBox]
    if {abs($port_x - [um_of [$box xMax]]) < abs($port_x - [um_of [$box xMin]])} {
        set channel_x [expr {[um_of [$box xMax]] + $top_channel / 2}]
    } else {
        set channel_x [expr {[um_of [$box xMin]] - $top_channel / 2}]
    }
    lassign [centre_of [$gate getBBox]] gx gy
    set corners [list [list $gx $gy] [list $gx $strip_y] [list $channel_x $strip_y] [list $channel_x $port_y]]
    set length [expr {abs($strip_y - $gy) + abs($channel_x - $gx) + abs($port_y - $strip_y)}]
    set longest [expr {max($longest, $length)}]
    regexp {\[([0-9]+)} [$gate getName] -> antenna
    lappend routes [list $antenna $gate $port $corners]
}
set count [expr {max(1, int(ceil($longest / $pitch)))}]

# ---------------------------------------------------------------
# Band between the frame-buffer rows
# ---------------------------------------------------------------
# The frame buffers stand in two rows with their pins facing the band
# between them, where the readers' registers sit. A tap in the strip
# reached that band only around the end of a row: on run 7 such leaf nets
# were routed three to five times their length and read up to 0.33 ns of
# clock slew at slow. Each clock that has sinks there gets a trunk of its
# own, from beside its gate up past the east end of the rows and west
# along the middle of the band.
set frame_buffers {}
foreach inst [$block getInsts] {
    if {[string match $::env(CTS_BAND_MACROS) [[$inst getMaster] getName]]} { lappend frame_buffers $inst }
}
set band_points {}
if {[llength $frame_buffers] > 1} {
    set lowest [tcl::mathfunc::min {*}[lmap inst $frame_buffers {um_of [[$inst getBBox] yMin]}]]
    set band_low 0.0
    set band_high 1e9
    set band_west 1e9
    foreach inst $frame_buffers {
        set box [$inst getBBox]
        set band_west [expr {min($band_west, [um_of [$box xMin]])}]
        if {[um_of [$box yMin]] == $lowest} {
            set band_low [expr {max($band_low, [um_of [$box yMax]])}]
        } else {
            set band_high [expr {min($band_high, [um_of [$box yMin]])}]
        }
    }
    if {$band_high < 1e9} {
        set band_y [expr {($band_low + $band_high) / 2}]
        set band_west [expr {$band_west + $::env(CTS_CLUSTER_DIAMETER)}]
        utl::info FLW 47 [format "band between the frame-buffer rows: %.1f to %.1f um, trunks at %.1f um" \
            $band_low $band_high $band_y]
    }
}

# Points of a band trunk from a start beside the gates
proc band_route {x y} {
    global band_y band_west pitch
    if {![info exists band_y]} { return {} }
    set corners [list [list $x $y] [list $x $band_y] [list $band_west $band_y]]
    set length [expr {abs($band_y - $y) + abs($x - $band_west)}]
    return [points_along $corners [expr {max(1, int(ceil($length / $pitch)))}]]
}

# The band trunk's buffers as far as its furthest used point; returns the
# net after each
proc band_trunk {source furthest points name} {
    set nets {}
    set net $source
    for {set index 0} {$index <= $furthest} {incr index} {
        set net [clock_buffer $net {} [lindex $points $index] $::trunk_cell ${name}_trunk_$index]
        lappend nets $net
    }
    return $nets
}

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------
# Every top sink hangs on the nearest point of its own clock's trunks,
# never on a branch that runs a millimetre from the root. A tap buffer
# beside that trunk buffer drives the sink's leaf tree.
set tap_cell $::env(CTS_TAP_BUFFER)

proc nearest {candidates x y} {
    set best ""
    set best_distance 1e12
    foreach candidate $candidates {
        lassign $candidate key cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}

# A macro's clock pin lies on its edge, far from its centre.
proc sink_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [centre_of [$iterm getBBox]]
    }
    return [centre_of [[$iterm getInst] getBBox]]
}

proc assign_sinks {sinks candidates} {
    set groups [dict create]
    foreach iterm $sinks {
        dict lappend groups [nearest $candidates {*}[sink_point $iterm]] $iterm
    }
    return $groups
}

proc add_tap {net sinks point name} {
    return [clock_buffer $net $sinks $point $::tap_cell $name]
}

set leaf_nets {}

# Gated trunks, with the antenna's sinks on their taps
foreach route $routes {
    lassign $route antenna gate port corners
    set gated [[$gate findITerm GCLK] getNet]
    lassign [centre_of [$gate getBBox]] gx gy
    set points [points_along $corners $count]

    set candidates [list [list local $gx [expr {$gy + 2 * $row_height}]]]
    set index 0
    foreach point $points {
        lappend candidates [list $index {*}$point]
        incr index
    }
    set band [band_route $gx $gy]
    set index 0
    foreach point $band {
        lappend candidates [list band$index {*}$point]
        incr index
    }
    set groups [assign_sinks [loads_of $gated [list [[$port getInst] getName]]] $candidates]

    # The gate's own drive is weak, so one strong buffer beside it takes
    # the trunk and the local branch.
    set drive [clock_buffer $gated {} [list $gx [expr {$gy + $row_height}]] \
        $trunk_cell clk_dsp_antenna${antenna}_drive_0]
    set net $drive
    set index 0
    foreach point $points {
        set net [clock_buffer $net {} $point $trunk_cell clk_dsp_antenna${antenna}_trunk_$index]
        incr index
    }
    $port disconnect
    $port connect $net

    set band_far -1
    dict for {key sinks} $groups {
        if {[regexp {^band([0-9]+)$} $key -> index]} { set band_far [expr {max($band_far, $index)}] }
    }
    set band_nets [band_trunk $drive $band_far $band clk_dsp_band$antenna]

    # The antenna's registers along the route hang on a second trunk
    # beside the partition's, which then carries their common delay once
    # instead of a chain at every tap.
    set late_far -1
    dict for {key sinks} $groups {
        if {[string is integer -strict $key]} { set late_far [expr {max($late_far, $key)}] }
    }
    set late_nets [band_trunk $drive $late_far $points clk_dsp_late$antenna]

    dict for {key sinks} $groups {
        if {[regexp {^band([0-9]+)$} $key -> index]} {
            lassign [lindex $band $index] x y
            lappend leaf_nets [add_tap [lindex $band_nets $index] $sinks [list $x [expr {$y + $row_height}]] \
                clk_dsp_band${antenna}_tap_$index]
        } elseif {$key eq "local"} {
            lappend leaf_nets [add_tap $drive $sinks [list $gx [expr {$gy + 2 * $row_height}]] \
                clk_dsp_antenna${antenna}_local_0]
        } else {
            lassign [lindex $points $key] x y
            lappend leaf_nets [add_tap [lindex $late_nets $key] $sinks [list $x [expr {$y + $row_height}]] \
                clk_dsp_late${antenna}_tap_$key]
        }
    }
    utl::info FLW 41 [format "antenna %s trunk: %d buffers, band trunk: %d, register trunk: %d, taps %s" \
        $antenna $count [expr {$band_far + 1}] [expr {$late_far + 1}] [dict keys $groups]]
}

# Ungated trunks from the root along the same routes
set candidates [list [list local $root_x $root_y]]
foreach route $routes {
    lassign $route antenna gate port corners
    set corners [lreplace $corners 0 0 [list $root_x $root_y]]
    set index 0
    foreach point [points_along $corners $count] {
        lappend candidates [list $antenna,$index {*}$point]
        incr index
    }
}
set ungated_band [band_route $root_x $root_y]
set index 0
foreach point $ungated_band {
    lappend candidates [list band,$index {*}$point]
    incr index
}
set groups [assign_sinks [loads_of $root_net $gate_names] $candidates]
set furthest [dict create]
dict for {key sinks} $groups {
    if {$key eq "local"} continue
    lassign [split $key ,] antenna index
    if {![dict exists $furthest $antenna] || [dict get $furthest $antenna] < $index} {
        dict set furthest $antenna $index
    }
}
if {[dict exists $groups local]} {
    lappend leaf_nets [add_tap $root_net [dict get $groups local] [list $root_x $root_y] clk_dsp_ungated_0]
}
if {[dict exists $furthest band]} {
    set band_nets [band_trunk $root_net [dict get $furthest band] $ungated_band clk_dsp_ungatedband0]
    for {set index 0} {$index <= [dict get $furthest band]} {incr index} {
        if {![dict exists $groups band,$index]} continue
        lassign [lindex $ungated_band $index] x y
        lappend leaf_nets [add_tap [lindex $band_nets $index] [dict get $groups band,$index] \
            [list $x [expr {$y + $row_height}]] clk_dsp_ungatedband0_tap_$index]
    }
    utl::info FLW 48 [format "ungated band trunk: %d buffers" [expr {[dict get $furthest band] + 1}]]
}
foreach route $routes {
    lassign $route antenna gate port corners
    if {![dict exists $furthest $antenna]} continue
    set corners [lreplace $corners 0 0 [list $root_x $root_y]]
    set points [points_along $corners $count]
    set net $root_net
    for {set index 0} {$index <= [dict get $furthest $antenna]} {incr index} {
        set point [lindex $points $index]
        set net [clock_buffer $net {} $point $trunk_cell clk_dsp_ungated${antenna}_trunk_$index]
        if {[dict exists $groups $antenna,$index]} {
            lassign $point x y
            lappend leaf_nets [add_tap $net [dict get $groups $antenna,$index] [list $x [expr {$y + $row_height}]] \
                clk_dsp_ungated${antenna}_tap_$index]
        }
    }
    utl::info FLW 45 [format "ungated trunk %s: %d buffers" $antenna [expr {[dict get $furthest $antenna] + 1}]]
}

# ---------------------------------------------------------------
# clk_fh trunks
# ---------------------------------------------------------------
# clk_fh's registers stand in the band between the frame-buffer rows and
# in a group under the lower row. One tree over both ran leaf nets from
# the band round the lower row through the 40 um gap between the frame
# buffers (0.205 ns at slow, run 9). The band's sinks hang on taps of a
# clk_fh trunk along the band, as clk_dsp's do, and the others on a
# chain of their own from the pin.
set fh_pin [$block findBTerm clk_fh]
set fh_net [$fh_pin getNet]
lassign [centre_of [$fh_pin getBBox]] fh_x fh_y
set fh_x [expr {$fh_x - $::env(CTS_CLUSTER_DIAMETER)}]
set fh_band [band_route $fh_x $fh_y]
set band_candidates {}
set index 0
foreach point $fh_band {
    lappend band_candidates [list $index {*}$point]
    incr index
}
set fh_band_sinks {}
set fh_other_sinks {}
foreach iterm [loads_of $fh_net] {
    lassign [sink_point $iterm] x y
    if {[llength $fh_band] && $y > $band_low - 2.0 && $y < $band_high + 2.0} {
        lappend fh_band_sinks $iterm
    } else {
        lappend fh_other_sinks $iterm
    }
}
set fh_leaf_nets {}
if {[llength $fh_band_sinks]} {
    set groups [assign_sinks $fh_band_sinks $band_candidates]
    set band_far [tcl::mathfunc::max {*}[dict keys $groups]]
    set band_nets [band_trunk $fh_net $band_far $fh_band clk_fh_band]
    dict for {index sinks} $groups {
        lassign [lindex $fh_band $index] x y
        lappend fh_leaf_nets [add_tap [lindex $band_nets $index] $sinks [list $x [expr {$y + $row_height}]] \
            clk_fh_band_tap_$index]
    }
    utl::info FLW 52 [format "clk_fh band trunk: %d buffers, %d sinks on taps %s" [expr {$band_far + 1}] \
        [llength $fh_band_sinks] [lsort -integer [dict keys $groups]]]
}
if {[llength $fh_other_sinks]} {
    set sx 0.0
    set sy 0.0
    foreach iterm $fh_other_sinks {
        lassign [sink_point $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set centre [list [expr {$sx / [llength $fh_other_sinks]}] [expr {$sy / [llength $fh_other_sinks]}]]
    lappend fh_leaf_nets [chain_to $fh_net $fh_other_sinks [list $fh_x $fh_y] $centre clk_fh_chain]
    utl::info FLW 52 [format "clk_fh chain to %d sinks at (%.0f, %.0f)" [llength $fh_other_sinks] {*}$centre]
}

# ---------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------
# Only the tap nets, clk_fh's taps and clk_ring get trees, so the
# trunks above stay as drawn.
set tree_nets [concat [lmap net [concat $leaf_nets $fh_leaf_nets] {$net getName}] \
    [[[$block findBTerm clk_ring] getNet] getName]]
clock_tree_synthesis -sink_clustering_enable \
    -clk_nets                     $tree_nets \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
detailed_placement

# ---------------------------------------------------------------
# Long branches of the slower clocks
# ---------------------------------------------------------------
# The tree builder joins clk_ring's registers below the frame buffers to
# the partitions' pins across the die with single nets: on run 9 one ran
# 1.3 mm from the channel between partitions 1 and 2, mostly on Metal1
# and Metal2, to a buffer in the strip (0.222 ns at slow). Every net of
# the slower trees with loads beyond the chain reach gets a buffered
# chain along a free path to each group of them.
proc clock_nets_from {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}

set chain_reach $::env(CTS_CHAIN_REACH)
set chained 0
foreach name {clk_fh clk_ring} {
    foreach net [clock_nets_from [[$block findBTerm $name] getNet]] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver ne ""} {
            set from [centre_of [[$driver getInst] getBBox]]
        } else {
            set from [centre_of [[lindex [$net getBTerms] 0] getBBox]]
        }
        set far {}
        foreach iterm [loads_of $net] {
            lassign [sink_point $iterm] x y
            if {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) > $chain_reach} { lappend far [list $iterm $x $y] }
        }

        # Far loads in groups of those within half the reach of the first
        set index 0
        while {[llength $far]} {
            lassign [lindex $far 0] first x0 y0
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y
                if {abs($x - $x0) + abs($y - $y0) <= $chain_reach / 2.0} { lappend group $entry } else { lappend rest $entry }
            }
            set far $rest
            set sx 0.0
            set sy 0.0
            foreach entry $group {
                set sx [expr {$sx + [lindex $entry 1]}]
                set sy [expr {$sy + [lindex $entry 2]}]
            }
            set centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            set loads [lmap entry $group {lindex $entry 0}]
            chain_to $net $loads $from $centre [$net getName]_chain$index
            incr index
            incr chained
        }
    }
}
utl::info FLW 55 "slower clocks: $chained chains"
detailed_placement

# ---------------------------------------------------------------
# Leaf slew
# ---------------------------------------------------------------
# Legalization moves some leaf buffers out of the crowded reader band,
# up to 300 um from their sinks, and the slower clocks reach the
# partitions' pins across the die. Sinks more than a cluster's reach from
# such a driver get a buffer halfway to them, round by round.
set_propagated_clock [all_clocks]
proc clock_nets_below {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend nets $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}
# Timing pin of an instance pin; pins of physical cells have none.
proc sta_pin {iterm} {
    return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set reach [expr {$::env(CTS_CLUSTER_DIAMETER) * 1000}]
set fanout $::env(CTS_CLUSTER_SIZE)

# Loads in groups of at most the fanout limit, in order of position
proc groups_of {loads size} {
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    set groups {}
    for {set i 0} {$i < [llength $keyed]} {incr i $size} {
        lappend groups [lrange $keyed $i [expr {$i + $size - 1}]]
    }
    return $groups
}

# A buffer for a group of loads, at the given fraction of the way from the
# driver to the group's centre
proc buffer_group {group dx dy fraction name} {
    set sx 0
    set sy 0
    foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
    }
    set cx [expr {($dx + $fraction * ($sx / [llength $group] - $dx)) / 1000.0}]
    set cy [expr {($dy + $fraction * ($sy / [llength $group] - $dy)) / 1000.0}]
    insert_buffer -buffer_cell $::env(CTS_TAP_BUFFER) -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $cx $cy] -buffer_name $name -net_name ${name}_net

    # A point over a partition has no row within reach, so the buffer
    # takes the nearest free sites in a row above or beside it.
    set net [[sta::sta_to_db_pin [lindex $group 0 0]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            claim_site [$iterm getInst] [expr {round($cx * 1000)}] [expr {round($cy * 1000)}]
        }
    }
    return $net
}

# Loads over the fanout limit go to new buffers at their groups, and the
# driver keeps only as many as leave room for those buffers. Keeping a
# full group left the driver one over the limit after every round, and
# each round put one more single-load buffer in series on the same
# branch: four of them, sized down to buf_1, made the scheduler's leaf
# 0.4 ns late in run 18.
proc split_fanout {loads dx dy name} {
    set count [llength $loads]
    set added 1
    while {$count - ($::fanout - $added) > $added * $::fanout} { incr added }
    set keyed [lindex [groups_of $loads $count] 0]
    set index 0
    foreach group [groups_of [lrange $keyed [expr {$::fanout - $added}] end] $::fanout] {
        buffer_group $group $dx $dy 1.0 ${name}_$index
        incr index
    }
    return $index
}

# The slower clocks' trees start at their pins on the die's edge and reach
# round the frame buffers, where the estimate misses the detour: on run 7
# clk_ring's pin drove 1.5 mm to its first buffer (0.35 ns at slow) and
# clk_fh's first buffer 0.84 mm to the next (0.26 ns). Their loads further
# than CTS_FAR_REACH from the driver get a buffer halfway whatever the
# estimate on the chain from each pin to the tree, which delays the whole
# tree alike, and the partitions' clk_ring pins in the channels also get
# one each (their slew was 152 ps at typical in run 7). Nothing else in
# these trees is split for slew, only for fanout: splitting every far load
# strung up to 30 buffers to the partitions and put a clk_fh port register
# 1.28 ns after its group (run 8b). clk_dsp keeps the estimate, since its
# read clocks must stay level with their capture flops.
set far_roots [lmap name {clk_fh clk_ring} {[$block findBTerm $name] getNet}]
set far_chain $far_roots
set far_reach [expr {$::env(CTS_FAR_REACH) * 1000}]
set slew_roots [concat $leaf_nets $far_roots]
set far_trees {}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set far_trees {}
    foreach root $far_roots { lappend far_trees {*}[clock_nets_below $root] }
    set far_nets $far_chain
    set split 0
    foreach leaf $slew_roots {
        foreach net [clock_nets_below $leaf] {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            set forced [expr {$net in $far_nets}]
            if {$driver ne ""} {
                lassign [[$driver getInst] getLocation] dx dy
            } elseif {$forced && [llength [$net getBTerms]]} {
                set pin_box [[lindex [$net getBTerms] 0] getBBox]
                set dx [$pin_box xMin]
                set dy [$pin_box yMin]
            } else {
                continue
            }
            set loads {}
            set far {}
            set far_partitions {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} continue
                set pin [sta_pin $iterm]
                if {$pin eq ""} continue
                lassign [[$iterm getInst] getLocation] x y
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set pin_box [$iterm getBBox]
                    set x [$pin_box xMin]
                    set y [$pin_box yMin]
                }
                lappend loads [list $pin $x $y]
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance > ($forced ? $far_reach : $reach)} { lappend far [list $pin $x $y] }
                if {$distance > $far_reach && [$iterm getInst] in $partitions && $net in $far_trees} {
                    lappend far_partitions [list $pin $x $y]
                }
                set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            }
            if {!$forced && [llength $far_partitions]} {
                set far $far_partitions
                set forced 1
            } elseif {!$forced && $net in $far_trees} {
                # The estimate's halfway splits strung six buffers in front
                # of one distant cluster of clk_fh registers, one of them a
                # port register 0.99 ns after its group's mean (run 8c).
                set far {}
            }
            if {$forced && [llength $far]} { set worst [expr {max($worst, $::env(CTS_MAX_SLEW) + 1.0)}] }

            # Far loads over the slew limit get buffers halfway to them, so
            # that each round halves the longest unbuffered wire; a net over
            # the fanout limit keeps one group and buffers the others.
            set index 0
            if {$worst > $::env(CTS_MAX_SLEW) && [llength $far]} {
                foreach group [groups_of $far $fanout] {
                    set split_net [buffer_group $group $dx $dy 0.5 [$net getName]_split_${round}_$index]
                    if {$net in $far_chain} { lappend far_chain $split_net }
                    incr index
                }
            } elseif {[llength $loads] > $fanout} {
                set index [split_fanout $loads $dx $dy [$net getName]_split_${round}]
            }
            if {$index} { incr split }
        }
    }
    utl::info FLW 46 "leaf slew round $round: $split nets split"
    if {!$split} break
    detailed_placement
}

# A slew split in the last rounds can leave its driver one load over the
# fanout limit (9 at a clkbuf_0 in a trial of the band trunks), so the
# fanout alone is repaired until none is over.
for {set round 0} {$round < 4} {incr round} {
    set split 0
    foreach leaf $slew_roots {
        foreach net [clock_nets_below $leaf] {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} continue
            lassign [[$driver getInst] getLocation] dx dy
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} continue
                set pin [sta_pin $iterm]
                if {$pin eq ""} continue
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $pin $x $y]
            }
            if {[llength $loads] <= $fanout} continue
            split_fanout $loads $dx $dy [$net getName]_fanout_${round}
            incr split
        }
    }
    utl::info FLW 49 "leaf fanout round $round: $split nets split"
    if {!$split} break
    detailed_placement
}

# ---------------------------------------------------------------
# Split chains
# ---------------------------------------------------------------
# A split placed halfway can still lie beyond the reach of its group, and
# the next round then moves the whole group to a split a few um further
# on, so the first drives that one alone. Every split of a clk_dsp leaf
# tree left with a single load is taken out before sizing, so that its
# driver is sized for the whole wire instead of a series of buf_1 cells
# at about 0.1 ns each. The slower clocks' chains stay, since their
# routed detours need them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc remove_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set single {}
foreach leaf $leaf_nets {
    foreach net [clock_nets_below $leaf] {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {_(split|fanout)_[0-9]+_} [$driver getName]]} continue
        if {[llength [loads_of $net]] == 1} { lappend single $driver }
    }
}
foreach inst $single { remove_buffer $inst }
utl::info FLW 74 "clk_dsp splits with a single load taken out: [llength $single]"

# ---------------------------------------------------------------
# Buffer sizes
# ---------------------------------------------------------------
# Trunks, taps and leaf trees were built from the largest cells. Each
# buffer is sized for its load before the leaves are balanced, since the
# balance counts from the final sizes.
source flow/cts_sizing.tcl
utl::info FLW 69 "clock tree buffers made smaller: [sizing::shrink_all]"
utl::info FLW 70 "clock tree buffers grown back: [sizing::grow]"

# Nets with a clock gate or a partition below them
proc reaches_partition {net} {
    if {[dict exists $::reaches $net]} { return [dict get $::reaches $net] }
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "duc_antenna" || $master in $::env(FLOORPLAN_CLOCK_GATES)} { set found 1; break }
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_partition [$output getNet]]} {
            set found 1
            break
        }
    }
    dict set ::reaches $net $found
    return $found
}

# Buffers on the way to the partitions keep the trunk cell. Each size
# step there delays every partition flop, and the insertion limit leaves
# the trunks no room once the partitions' own trees grow longer.
set ::reaches [dict create]
set restored 0
set nets [list [[$block findBTerm clk_dsp] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        foreach name {X GCLK} {
            set output [$inst findITerm $name]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || ![reaches_partition [$output getNet]]} continue
            lappend nets [$output getNet]
            if {$name eq "X" && [[$inst getMaster] getName] ne $trunk_cell} {
                replace_cell [$inst getName] $trunk_cell
                incr restored
            }
        }
    }
}
estimate_parasitics -placement
utl::info FLW 73 "partition trunk buffers kept at $trunk_cell: $restored"
utl::info FLW 71 "clock tree buffers by cell: [sizing::counts]"

# ---------------------------------------------------------------
# Leaves balanced to the partitions
# ---------------------------------------------------------------
# The partitions' flops sit at the port arrival plus their own tree, so
# each tap of the top gets buffers ahead of it until its latest leaf (a
# net that clocks registers) reaches the target at the slow corner, and
# a leaf that is still early gets buffers of its own. The partitions' own
# latency comes from their views' report. The SDC is read again only
# after this, so that its port budgets count from the final leaves.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set channel [open $::env(BUILD_DIR)/duc_antenna/$::env(PARTITION_VIEWS)/duc_antenna_latency_slow.txt]
lassign [read $channel] clock count inner_min inner inner_max
close $channel

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / max(1, [llength $pins])}]
}

# Register clock pins below a net, through buffers and inverters
proc leaf_pins {net {macros 0}} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            if {$output ne "NULL" && [$output getNet] ne "NULL" && ![[$inst getMaster] isSequential]} {
                lappend nets [$output getNet]
            } elseif {$macros || ![[$inst getMaster] isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

set trunk_report [open $::env(BUILD_DIR)/$::env(DESIGN)/reports/cts_trunks.txt w]
foreach inst [$block getInsts] {
    if {![string match clk_dsp_*trunk* [$inst getName]] && ![string match clk_dsp_*drive* [$inst getName]] &&
        ![string match clk_dsp_*local_0 [$inst getName]]} continue
    puts $trunk_report [format "%-32s (%7.1f, %7.1f) %6.3f %6.3f" [$inst getName] {*}[centre_of [$inst getBBox]] \
        [get_property [get_pins [$inst getName]/A] arrival_max_rise] [get_property [get_pins [$inst getName]/X] slew_max_rise]]
}
close $trunk_report
set port_arrivals [lmap partition $partitions {get_property [get_pins [$partition getName]/clk_dsp] arrival_max_rise}]
# The leaves aim early by an allowance for routing, since their chains of
# small buffers gain more on routed wires than the partition trunks do,
# and never later than CTS_LEAF_LATEST, since the mean arrival at the
# top's registers is a published interface figure.
set target [expr {min([tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] + $inner -
    $::env(CTS_ROUTE_ALLOWANCE), $::env(CTS_LEAF_LATEST))}]
utl::info FLW 42 [format "partition ports at %s ns, leaf target %.3f ns" \
    [join [lmap value $port_arrivals {format %.3f $value}] " "] $target]

# A chain's last buffer drives the wire back to the driver and is sized
# before the step is measured. Grown only after the balance, such
# buffers made some taps up to 0.13 ns early in a trial of run 18's
# placement. Returns 1 if the cell changed; the parasitics must then be
# estimated again before the next insertion.
proc fit_to_limit {inst} {
    set built [[$inst getMaster] getName]
    set sizes $::env(CTS_SIZES)
    if {$built ne $::env(CTS_DELAY_CELL)} { replace_cell [$inst getName] $::env(CTS_DELAY_CELL) }
    while {[sizing::worst_slew $inst] > [sizing::limit $inst]} {
        set next [lindex $sizes [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1}]]
        if {$next eq ""} break
        replace_cell [$inst getName] $next
    }
    return [expr {[[$inst getMaster] getName] ne $built}]
}

# Buffers ahead of a driver's input until the latest group of pins
# reaches its target. A group whose mean is short by less than the stop,
# in units of one buffer's delay, is left as it is. Returns the buffers
# added.
# Each buffer takes the next free sites beside the driver, so that the
# chain's hops stay a site or two long. Stacked on one point and left to
# legalization, chains spread over 25 um and came 0.25 ns late. They stay
# fixed while this stage legalizes, since a movable chain was still
# scattered by 10 um a hop and some taps came 0.1 ns late (a trial of
# run 18's placement), and become movable at the end, since fixed ones
# overlapped other cells after repair.
set delay_buffers {}
proc delay_ahead {driver groups stop name} {
    if {![llength $groups]} { return 0 }
    set cell $::env(CTS_DELAY_CELL)
    set input [get_pins [$driver getName]/A]
    lassign [centre_of [$driver getBBox]] x y
    set site_x [expr {round($x * $::dbu)}]
    set site_y [expr {round($y * $::dbu)}]
    set gain 0.1
    set added 0
    set count 1
    set chain {}
    set short [tcl::mathfunc::min {*}[lmap {pins target} $groups {expr {$target - [mean_arrival $pins]}}]]
    while {$short >= $stop * $gain && $added < 100} {
        # The first buffer only measures the step, so that a long chain
        # never overshoots on a guess.
        if {$added} { set count [expr {min(100 - $added, max(1, int($short / $gain - $stop + 0.5)))}] }
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -buffer_cell $cell -load_pins $input -location [list $x $y] \
                -buffer_name ${name}_delay_$added -net_name ${name}_delay_${added}_net
            set buffer [driver_of [[$driver findITerm A] getNet]]
            claim_site $buffer $site_x $site_y
            lappend ::delay_buffers $buffer
            lappend chain $buffer
            incr added
        }
        estimate_parasitics -placement
        set before $short
        set short [tcl::mathfunc::min {*}[lmap {pins target} $groups {expr {$target - [mean_arrival $pins]}}]]

        # The arrivals are read once before the resize as well. Read only
        # after it, they stayed as before the resize in this OpenROAD
        # build, and a chain grew to 100 buffers without moving its leaves.
        set resized 0
        foreach buffer $chain { incr resized [fit_to_limit $buffer] }
        if {$resized} {
            estimate_parasitics -placement
            set short [tcl::mathfunc::min {*}[lmap {pins target} $groups {expr {$target - [mean_arrival $pins]}}]]
        }
        set gain [expr {max(0.02, ($before - $short) / $count)}]
    }
    return $added
}

# A leaf's target is the common one, less whatever its latest register
# would exceed the insertion limit by.
proc leaf_target {pins} {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set above [expr {$latest - [mean_arrival $pins]}]
    return [expr {min($::target, $::env(CTS_MAX_INSERTION) - $above)}]
}

# Register pins of each leaf below a net, with the leaf's target. Aiming
# a tap at the mean of all its registers put one leaf, four split
# buffers deeper than the others, 0.4 ns after that mean in run 18.
proc leaf_groups {net} {
    set groups {}
    foreach current [clock_nets_below $net] {
        set pins {}
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[$inst findITerm X] ne "NULL" || [[$inst getMaster] isBlock] || [sta_pin $iterm] eq ""} continue
            lappend pins [sta_pin $iterm]
        }
        if {[llength $pins]} { lappend groups $pins [leaf_target $pins] }
    }
    return $groups
}

# Delay shared by all taps below one buffer goes ahead of that buffer,
# so that a trunk serving only top registers carries the common part
# once and each tap only its own remainder.
set ::reaches [dict create]
set shared [dict create]
foreach net $leaf_nets {
    set above {}
    set inst [driver_of [[[driver_of $net] findITerm A] getNet]]
    while {$inst ne "" && [$inst findITerm X] ne "NULL" && ![reaches_partition [[$inst findITerm X] getNet]]} {
        set above [linsert $above 0 $inst]
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    foreach inst $above { dict lappend shared $inst $net }
}
set heads [lsort -command {apply {{a b} {
    expr {[llength [dict get $::shared $b]] - [llength [dict get $::shared $a]]}
}}} [dict keys $shared]]
# The buffers above the chains are grown and the logic legalized around
# the chains after each pass. Growing made some taps up to 0.1 ns early
# in a trial of run 18's placement, so a second pass tops up what came
# early.
set delay_count 0
for {set pass 0} {$pass < 2} {incr pass} {
    foreach head $heads {
        set groups [concat {*}[lmap net [dict get $shared $head] {leaf_groups $net}]]
        set added [delay_ahead $head $groups 1.0 [$head getName]_$pass]
        incr delay_count $added
        if {$added} {
            utl::info FLW 59 [format "%s: %d delay buffers shared by %d taps" [$head getName] $added \
                [llength [dict get $shared $head]]]
        }
    }
    foreach net $leaf_nets {
        set added [delay_ahead [driver_of $net] [leaf_groups $net] 0.5 [$net getName]_$pass]
        incr delay_count $added
        set means [lmap {pins aim} [leaf_groups $net] {mean_arrival $pins}]
        utl::info FLW 43 [format "%s: %d delay buffers, %d leaves at %.3f to %.3f ns against %.3f" [$net getName] \
            $added [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
    }

    # Leaves early by more than a buffer's delay, from the tap down, so
    # that a buffer above several of them carries their common part once
    set leaf_delays 0
    foreach net $leaf_nets {
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach iterm [loads_of $current] {
                set inst [$iterm getInst]
                set output [$inst findITerm X]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                incr leaf_delays [delay_ahead $inst [leaf_groups [$output getNet]] 1.0 [$inst getName]_$pass]
                lappend queue [$output getNet]
            }
        }
    }
    incr delay_count $leaf_delays
    utl::info FLW 75 "clk_dsp leaf delay buffers, pass $pass: $leaf_delays"
    utl::info FLW 70 "clock tree buffers grown back: [sizing::grow]"
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 72 "clk_dsp delay buffers: $delay_count"

# clk_fh's taps and chain, balanced to the latest of them
set fh_means {}
foreach net $fh_leaf_nets { lappend fh_means [mean_arrival [leaf_pins $net 1]] }
set fh_target [tcl::mathfunc::max {*}$fh_means]
foreach net $fh_leaf_nets {
    set pins [leaf_pins $net 1]
    set added [delay_ahead [driver_of $net] [list $pins $fh_target] 0.5 [$net getName]]
    utl::info FLW 43 [format "%s: %d delay buffers, mean %.3f ns against %.3f" [$net getName] $added \
        [mean_arrival $pins] $fh_target]
}

# clk_ring's registers, balanced to the partitions' ring registers
# The tree builder balanced its register tree to the partitions' pins
# before the chains lengthened their branches, and a register branch
# knows nothing of the partitions' own tree: in run 10a the top's ring
# registers came 0.6 ns before the partitions' at the fast corner.
# Each branch that reaches registers and no partition gets delay buffers
# ahead of its driver up to the partitions' mean register arrival.
set channel [open $::env(BUILD_DIR)/duc_antenna/$::env(PARTITION_VIEWS)/duc_antenna_latency_slow.txt]
set ring_inner ""
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "clk_ring"} { set ring_inner [lindex $line 3] }
}
close $channel
if {$ring_inner eq ""} { utl::error FLW 57 "the partition's latency report gives no clk_ring line" }
set ring_ports [lmap partition $partitions {get_pins [$partition getName]/clk_ring}]
set ring_target [expr {[mean_arrival $ring_ports] + $ring_inner}]

set branches {}
set queue [list [[$block findBTerm clk_ring] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[reaches_partition [$output getNet]]} {
            lappend queue [$output getNet]
        } elseif {[llength [leaf_pins [$output getNet]]]} {
            lappend branches $inst
        }
    }
}
foreach driver $branches {
    set pins [leaf_pins [[$driver findITerm X] getNet]]
    set added [delay_ahead $driver [list $pins $ring_target] 0.5 clk_ring_[$driver getName]]
    utl::info FLW 43 [format "clk_ring branch %s: %d registers, %d delay buffers, mean %.3f ns against %.3f" \
        [$driver getName] [llength $pins] $added [mean_arrival $pins] $ring_target]
}

# The delay buffers load the taps and trunks above them.
utl::info FLW 70 "clock tree buffers grown back: [sizing::grow]"
utl::info FLW 71 "clock tree buffers by cell: [sizing::counts]"
detailed_placement
foreach buffer $delay_buffers { $buffer setPlacementStatus PLACED }

estimate_parasitics -placement
set arrivals [lmap pin [concat {*}[lmap net $leaf_nets {leaf_pins $net}]] {get_property $pin arrival_max_rise}]
utl::info FLW 76 [format "clk_dsp top registers at slow: %.3f to %.3f ns, mean %.3f" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
