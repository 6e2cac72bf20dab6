# ---------------------------------------------------------------
# check_floorplan.tcl
# A level's database against its floorplan, spare and scan targets
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/scan.tcl

set design $::env(DESIGN)
set database $::env(CHECK_DB)
set limits signoff/$design.limits.toml

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
set utilization_min    51.0
set utilization_max    65.0
set chain_max          820
set channel_max        40.0
set strip_max          40.0
set aspect_min         1.5
set aspect_max         1.7
set sram_halo_min      10.0
set spare_cells_min    294
set spare_flops_min    20

set failures 0
proc fail {what} {
    global failures
    incr failures
    puts "FAIL $what"
}
proc pass {what} {
    puts "ok   $what"
}
proc judge {condition what} {
    if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what }
}
proc um {value} {
    return [expr {$value / 1000.0}]
}

read_views $::env(MACROS) slow
read_db $database
set block [ord::get_db_block]
set die  [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
set text [read [open $limits]]
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer
judge {$::env(MAX_LAYER) eq $top_layer} "signal layers end on $top_layer (flow: $::env(MAX_LAYER))"
judge {$::env(PDN_PIN_LAYER) eq $supply_layer} "supply pins on $supply_layer (flow: $::env(PDN_PIN_LAYER))"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_layer} { lappend high_pins [$bterm getName] }
            } elseif {$level > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge {![llength $high_pins]} "pins on their layers [lrange [lsort -unique $high_pins] 0 4]"

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set core_area [expr {abs($twice) / 2e6}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] * 1e-6}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
if {$design eq "duc_antenna"} {
    set utilization [expr {100 * $used / $core_area}]
    judge {$utilization >= $utilization_min && $utilization <= $utilization_max} \
        [format "utilization %.1f%% within %.0f to %.0f%%" $utilization $utilization_min $utilization_max]
} else {
    # The top is sized by its partitions; its own cells need only room.
    set density [expr {100 * ($used - $macro_area) / ($core_area - $macro_area)}]
    judge {$density <= $utilization_max} [format "cell density %.1f%% of the free core" $density]
}

# ---------------------------------------------------------------
# Pins by side
# ---------------------------------------------------------------
# Side of a port and its position along that side, as a fraction
proc pin_side {name} {
    global block die_width die_height
    set box [lindex [[$block findBTerm $name] getBPins] 0]
    set box [$box getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {$x < 1.0}                      { return [list west  [expr {$y / $die_height}]] }
    if {$x > $die_width - 1.0}         { return [list east  [expr {$y / $die_height}]] }
    if {$y < 1.0}                      { return [list south [expr {$x / $die_width}]] }
    if {$y > $die_height - 1.0}        { return [list north [expr {$x / $die_width}]] }
    return [list inner [list $x $y]]
}

# Ports matching a pattern, each on one of the sides, within a span
proc check_pins {pattern sides low high} {
    global block
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
        incr count
        lassign [pin_side $name] side where
        if {$side ni $sides || $where < $low || $where > $high} { lappend wrong "$name ($side)" }
    }
    judge {$count && ![llength $wrong]} "$pattern on [join $sides /] within $low to $high [lrange $wrong 0 3]"
}

# ---------------------------------------------------------------
# Level floorplan
# ---------------------------------------------------------------
if {$design eq "duc_antenna"} {
    check_pins rel_*        {north west} 0.0 1.0
    check_pins car_*        {north west} 0.0 1.0
    check_pins nco_base*    {north west} 0.0 1.0
    check_pins ring_*       {north west} 0.0 1.0
    check_pins scan_*       {north west} 0.0 1.0
    check_pins node_id*     {north west} 0.0 1.0
    check_pins rst_*        {north west} 0.0 1.0
    check_pins clk_ring     {north west} 0.0 1.0
    foreach pattern {rel_* car_* nco_base* ring_* scan_* node_id* rst_* clk_ring} {
        set far {}
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            lassign [pin_side [$bterm getName]] side where
            if {($side eq "north" && $where > 0.25) || ($side eq "west" && $where < 0.75)} {
                lappend far [$bterm getName]
            }
        }
        judge {![llength $far]} "$pattern in the north-west corner region [lrange $far 0 3]"
    }
    check_pins clk_dsp      west  0.5 0.75
    check_pins dac_*        south 0.0 0.3

    # Carrier buffers: 0 on the north edge facing down, 1 on the south edge mirrored
    set core [$block getCoreArea]
    set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
    lassign $buffers north south
    judge {[$north getOrient] eq "R0" && [[$north getBBox] yMax] > [$core yMax] - 4000} \
        "[$north getName] on the north edge, pins down ([$north getOrient])"
    judge {[$south getOrient] eq "MX" && [[$south getBBox] yMin] == [$core yMin]} \
        "[$south getName] on the south edge, pins up ([$south getOrient])"

    # Keep-out around the buffers
    set near {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach buffer $buffers {
            set keep [$buffer getBBox]
            set halo [expr {int($sram_halo_min * 1000)}]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                lappend near [$inst getName]
            }
        }
    }
    judge {![llength $near]} "no cell within $sram_halo_min um of a carrier buffer [lrange $near 0 3]"
} else {
    # Outline: an L with the notch in the north-east quadrant
    set polygon [[$block getDieAreaPolygon] getPoints]
    set notch_x $die_width
    set notch_y $die_height
    for {set i 0} {$i < [$polygon size]} {incr i} {
        set point [$polygon get $i]
        set x [um [$point getX]]
        set y [um [$point getY]]
        if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
            set notch_x $x
            set notch_y $y
        }
    }
    set aspect [expr {$die_width / $die_height}]
    judge {$aspect >= $aspect_min && $aspect <= $aspect_max} [format "bounding box %.0f x %.0f um, ratio %.3f" \
        $die_width $die_height $aspect]
    judge {abs($notch_x - $die_width / 2) < 5 && abs($notch_y - $die_height / 2) < 5} \
        [format "notch corner at (%.1f, %.1f), half of the box" $notch_x $notch_y]

    # Nothing in the notch
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $notch_x && [um [$box yMax]] > $notch_y} { lappend inside [$inst getName] }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[um [$box xMax]] > $notch_x + 0.01 && [um [$box yMax]] > $notch_y + 0.01} {
                    lappend inside [$net getName]
                }
            }
        }
    }
    judge {![llength $inside]} "nothing placed or drawn in the notch [lrange [lsort -unique $inside] 0 3]"

    # Partitions: left to right, 0 and 2 mirrored, narrow channels and strip
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "duc_antenna"} { lappend partitions $inst }
    }
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set names [lmap inst $partitions {$inst getName}]
    judge {$names eq {u_antenna0 u_antenna1 u_antenna2 u_antenna3}} "partitions west to east: $names"
    set orientations [lmap inst $partitions {$inst getOrient}]
    judge {$orientations eq {MY R0 MY R0}} "partitions 0 and 2 mirrored: $orientations"
    set widest 0.0
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        set gap [um [expr {[[[lindex $partitions $i] getBBox] xMin] - [[[lindex $partitions $i-1] getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
    }
    judge {$widest <= $channel_max} [format "channels at most %.2f um" $widest]
    set strip [expr {$notch_y - [um [[[lindex $partitions 3] getBBox] yMax]]}]
    judge {$strip <= $strip_max} [format "strip under the notch %.2f um" $strip]

    # Frame buffers: rows facing each other north-west of the notch corner
    set buffers {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "duc_antenna"} { lappend buffers $inst }
    }
    set facing 1
    foreach inst $buffers {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $notch_x || [um [$box yMin]] < $notch_y} { set facing 0 }
        foreach other $buffers {
            set other_box [$other getBBox]
            if {[$other_box yMin] > [$box yMax] && [$other_box xMin] == [$box xMin]} {
                if {[$inst getOrient] ne "MX" || [$other getOrient] ne "R0"} { set facing 0 }
            }
        }
    }
    judge {$facing} "frame buffers north-west of the notch corner, pin edges facing"

    # Pins by side
    check_pins clk_dsp   south 0.49 0.51
    check_pins dac*      south 0.0  1.0
    foreach pattern {ring_* frame_strobe rst_* scan_en scan_mode clk_ring} {
        check_pins $pattern west 0.5 1.0
    }
    foreach pattern {fh_* clk_fh} {
        set off {}
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            lassign [pin_side [$bterm getName]] side where
            lassign $where x y
            if {$side ne "inner" || !(abs($x - $notch_x) < 1 || abs($y - $notch_y) < 1)} {
                lappend off [$bterm getName]
            }
        }
        judge {![llength $off]} "$pattern on the notch's inner edges [lrange $off 0 3]"
    }

    # Each DAC bus under its own partition
    set stray {}
    foreach inst $partitions {
        regexp {([0-9]+)$} [$inst getName] -> antenna
        set box [$inst getBBox]
        foreach bterm [$block getBTerms] {
            if {![string match "dac${antenna}_*" [$bterm getName]]} continue
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} { lappend stray [$bterm getName] }
        }
    }
    judge {![llength $stray]} "DAC pins under their partitions [lrange $stray 0 3]"

    # Port-buffer band: at most four rows between the core edge and the
    # partitions, each DAC port behind a buffer in it, straight below the
    # partition pin that drives the buffer
    set core_low [[$block getCoreArea] yMin]
    set band_high [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {($band_high - $core_low) / $row_height}]
    judge {[um $band_high] <= $strip_max} [format "strip under the partitions %.2f um" [um $band_high]]
    judge {$rows >= 1 && $rows <= 4} "port-buffer band of $rows rows"
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match dac* [$bterm getName]]} continue
        incr count
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend misplaced "[$bterm getName]:no-buffer"
            continue
        }
        set box [$driver getBBox]
        set source ""
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq "" || ![[[$source getInst] getMaster] isBlock]} {
            lappend misplaced "[$bterm getName]:not-from-partition"
            continue
        }
        set pin [$source getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$box yMin] < $core_low || [$box yMax] > $band_high ||
            $pin_x < [$box xMin] || $pin_x > [$box xMax]} {
            lappend misplaced "[$bterm getName]:[$driver getName]"
        }
    }
    judge {$count == 132 && ![llength $misplaced]} \
        "$count DAC port buffers in the band below their partition pins [lrange $misplaced 0 3]"

    # Each partition's DAC pins at least one port buffer width apart
    set crowded {}
    foreach inst $partitions {
        set xs {}
        foreach iterm [$inst getITerms] {
            if {![string match dac_* [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            if {[lindex $xs $i] - [lindex $xs $i-1] < [[[ord::get_db] findMaster $::env(FLOORPLAN_PORT_BUFFER)] getWidth]} {
                lappend crowded [$inst getName]
                break
            }
        }
    }
    judge {![llength $crowded]} "DAC pins a port buffer width apart [lrange $crowded 0 3]"
}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Kind of a spare's master as its name gives it
proc spare_kind {master} {
    switch -glob -- $master {
        sg13g2_antennanp { return diode }
        sg13g2_dlygate*  { return dlygate }
        sg13g2_tie*      { return tie }
        sg13g2_buf_*     { return buf[string range $master 11 end] }
    }
    if {$master eq $::env(SPARE_FLOP)} { return flop }
    regsub {^sg13g2_} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    return $kind
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
    }
    return 1
}

proc examples {list} {
    return [lrange [lsort -unique $list] 0 3]
}

set missing_settings {}
foreach name {SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_TIE SPARE_TIE_LOADS SPARE_EXTRA SPARE_REACH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing_settings $name }
}
judge {![llength $missing_settings]} "spare settings of $design [join $missing_settings]"

if {![llength $missing_settings]} {
    set reach $::env(SPARE_REACH)
    set tie_limit $::env(SPARE_TIE_LOADS)

    # Spares by cluster, from their names
    array set kind_of {}
    array set cluster_of {}
    set clusters {}
    set misnamed {}
    foreach inst $cells {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp "^spare_${design}_(\[^_\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" $name -> cluster kind]
            || $kind ne [spare_kind $master]} {
            lappend misnamed "$name ($master)"
            continue
        }
        set kind_of($inst) $kind
        set cluster_of($inst) $cluster
        dict lappend clusters $cluster $inst
    }
    set spares [array names kind_of]
    judge {[llength $spares]} "spare cells of $design: [llength $spares] in [dict size $clusters] clusters"
    judge {![llength $misnamed]} "spare names as spare_${design}_<cluster>_<cell>_<n> [examples $misnamed]"

    # Registers of the level and their clocks
    set registers {}
    set unclocked {}
    foreach inst $cells {
        set name [$inst getName]
        if {![[$inst getMaster] isSequential] || [is_clock_gate $inst] || [string match spare_* $name]} continue
        set pin [$inst findITerm CLK]
        set clock [expr {$pin eq "NULL" ? "" : [clock_source $pin]}]
        if {$clock eq ""} {
            lappend unclocked $name
            continue
        }
        lappend registers [list $inst $clock {*}[centre $inst]]
    }
    judge {[llength $registers] && ![llength $unclocked]} \
        "[llength $registers] registers traced to a clock port [examples $unclocked]"

    # Cluster centres and spare flop clocks
    array set centre_of {}
    array set clock_of {}
    set unclocked {}
    dict for {cluster members} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {$kind_of($inst) eq "flop"} {
                set clock_of($inst) [clock_source [$inst findITerm CLK]]
                if {$clock_of($inst) eq ""} {
                    set clock_of($inst) unclocked
                    lappend unclocked [$inst getName]
                }
            }
        }
        set centre_of($cluster) [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    judge {![llength $unclocked]} "spare flops clocked from a clock port [examples $unclocked]"

    proc nearest {point names} {
        lassign $point px py
        set best {}
        foreach name $names {
            lassign $::centre_of($name) x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name] }
        }
        return $best
    }

    # Mix of each cluster
    # The gates must match exactly, and each clock that a cluster hosts
    # needs its flops and a register of that clock in reach. An extra
    # cluster may stand in parts (dac0, dac1 and so on), each with the
    # gates and a share of the extra cells and flops, rounded up.
    set base {}
    foreach master $::env(SPARE_GATES) { dict incr base $master }
    set extras {}
    foreach entry $::env(SPARE_EXTRA) {
        lassign [split $entry :] name pattern clock count list
        set cells_wanted {}
        foreach item [split $list ,] {
            lassign [split $item *] master times
            dict incr cells_wanted $master $times
        }
        dict set extras $name [list $pattern $clock $count $cells_wanted]
    }
    array set part_of {}
    set parts {}
    foreach cluster [dict keys $clusters] {
        foreach name [dict keys $extras] {
            if {$cluster eq $name || [regexp "^${name}\[0-9\]+\$" $cluster]} {
                set part_of($cluster) $name
                dict lappend parts $name $cluster
            }
        }
    }

    proc near_register {registers clock point limit} {
        lassign $point px py
        foreach register $registers {
            lassign $register inst register_clock x y
            if {$register_clock eq $clock && abs($x - $px) + abs($y - $py) <= $limit} { return 1 }
        }
        return 0
    }

    set limit [expr {$reach * 1000}]
    set extra_cells {}
    set extra_flops {}
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
        set own_clock ""
        set own_cells {}
        if {[info exists part_of($cluster)]} {
            lassign [dict get $extras $part_of($cluster)] - own_clock - own_cells
        }
        set found {}
        set flops {}
        set ties 0
        foreach inst [dict get $clusters $cluster] {
            switch $kind_of($inst) {
                flop    { dict incr flops $clock_of($inst) }
                tie     { incr ties }
                default { dict incr found [[$inst getMaster] getName] }
            }
        }
        set faults {}
        foreach master [lsort -unique [concat [dict keys $base] [dict keys $found]]] {
            set want [expr {[dict exists $base $master] ? [dict get $base $master] : 0}]
            set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
            if {$have < $want} {
                lappend faults "missing [expr {$want - $have}] $master"
            } elseif {$have > $want && [dict exists $own_cells $master]} {
                dict incr extra_cells $part_of($cluster),$master [expr {$have - $want}]
            } elseif {$have > $want} {
                lappend faults "unexpected [expr {$have - $want}] $master"
            }
        }
        if {$own_clock ne "" && ![dict exists $flops $own_clock]} { lappend faults "no $own_clock flop" }
        dict for {clock have} $flops {
            if {$clock eq "unclocked"} {
                lappend faults "$have flops on no clock"
                continue
            }
            if {$clock eq $own_clock} {
                dict incr extra_flops $part_of($cluster) $have
                if {$have < $::env(SPARE_FLOPS)} { lappend faults "$have $clock flops for at least $::env(SPARE_FLOPS)" }
            } elseif {$have != $::env(SPARE_FLOPS)} {
                lappend faults "$have $clock flops for $::env(SPARE_FLOPS)"
            }
            if {![near_register $registers $clock $centre_of($cluster) $limit]} {
                lappend faults "$clock flops with no $clock register within $reach um"
            }
        }
        set gates [tcl::mathop::+ 0 {*}[dict values $found]]
        set hosted [join [lmap {clock have} $flops {format "%d %s" $have $clock}] ", "]
        lassign $centre_of($cluster) x y
        judge {![llength $faults]} [format "spare cluster %-5s at (%7.1f, %7.1f): %3d gates, flops %s, %d ties %s" \
            $cluster [um $x] [um $y] $gates [expr {$hosted eq "" ? "none" : $hosted}] $ties [join $faults "; "]]
    }

    # Each extra as a whole, and its registers within reach of a part
    dict for {name spec} $extras {
        lassign $spec pattern clock count cells_wanted
        if {![dict exists $parts $name]} {
            fail "extra spare cluster $name: no cluster named $name or ${name}0, ${name}1, ..."
            continue
        }
        set names [lsort -dictionary [dict get $parts $name]]
        set faults {}
        set surplus [expr {[llength $names] - 1}]
        set total_want 0
        set total_have 0
        dict for {master want} $cells_wanted {
            set have [expr {[dict exists $extra_cells $name,$master] ? [dict get $extra_cells $name,$master] : 0}]
            incr total_want $want
            incr total_have $have
            if {$have < $want} { lappend faults "missing [expr {$want - $have}] $master" }
            if {$have > $want + $surplus} { lappend faults "unexpected [expr {$have - $want - $surplus}] $master" }
        }
        set flops_have [expr {[dict exists $extra_flops $name] ? [dict get $extra_flops $name] : 0}]
        if {$flops_have < $count} { lappend faults "$flops_have $clock flops for $count" }
        set worst 0
        set far {}
        set matched 0
        foreach register $registers {
            lassign $register inst - x y
            if {![string match $pattern [$inst getName]]} continue
            incr matched
            lassign [nearest [list $x $y] $names] distance
            set worst [expr {max($worst, $distance)}]
            if {$distance > $limit} { lappend far [$inst getName] }
        }
        if {!$matched} { lappend faults "no register matches $pattern" }
        if {[llength $far]} { lappend faults "[llength $far] beyond $reach um: [examples $far]" }
        judge {![llength $faults]} [format "extra spare cluster %s in %s: %d cells for %d, %d %s flops for %d, %d %s registers within %s um, worst %.1f um %s" \
            $name [join $names ", "] $total_have $total_want $flops_have $clock $count $matched $pattern $reach [um $worst] \
            [join $faults "; "]]
    }

    # Ties of the own cluster
    set untied {}
    set high {}
    set inputs 0
    foreach inst $spares {
        if {$kind_of($inst) eq "tie"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            incr inputs
            set pin [$inst getName]/[$mterm getName]
            set net [$iterm getNet]
            set tie [driver_inst $net]
            if {$tie eq "" || [llength [$net getBTerms]] || ![info exists kind_of($tie)] || $kind_of($tie) ne "tie"
                || $cluster_of($tie) ne $cluster_of($inst)} {
                lappend untied $pin
            } elseif {[[$tie getMaster] getName] ne [lindex $tie_low_cell 0]} {
                lappend high $pin
            }
        }
    }
    judge {$inputs && ![llength $untied]} "$inputs spare inputs on ties of their own cluster [examples $untied]"
    judge {![llength $high]} "spare inputs held low, flops at 0 through D, SCD, SCE and RESET_B [examples $high]"

    set worst 0
    set over {}
    set strangers {}
    set tie_nets {}
    foreach inst $spares {
        if {$kind_of($inst) ne "tie"} continue
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} continue
        lappend tie_nets $net
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [$iterm getInst]
            if {![info exists cluster_of($load)] || $cluster_of($load) ne $cluster_of($inst)} {
                lappend strangers [$load getName]
            }
        }
        set worst [expr {max($worst, $loads)}]
        if {$loads > $tie_limit} { lappend over [$inst getName] }
    }
    judge {![llength $over]} "spare ties at most $tie_limit loads each, worst $worst [examples $over]"
    judge {![llength $strangers]} "spare ties hold spares of their own cluster alone [examples $strangers]"

    # Outputs
    set driving {}
    foreach inst $spares {
        if {$kind_of($inst) ne "tie" && ![drives_nothing $inst]} { lappend driving [$inst getName] }
    }
    judge {![llength $driving]} "spare outputs open [examples $driving]"

    # dont_touch
    # Gates, diodes and ties are protected from creation, flops once the
    # tree is built. The tree counts as built when no register hangs on a
    # clock port's own net, and CHECK_TREE=1 or 0 overrides that.
    set tree_built 1
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
                set tree_built 0
                break
            }
        }
        if {!$tree_built} break
    }
    if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE) ne ""} { set tree_built $::env(CHECK_TREE) }
    set loose {}
    set loose_flops {}
    foreach inst $spares {
        if {[$inst isDoNotTouch]} continue
        if {$kind_of($inst) ne "flop"} {
            lappend loose [$inst getName]
        } elseif {$tree_built} {
            lappend loose_flops [$inst getName]
        }
    }
    judge {![llength $loose]} "spare gates, diodes and ties dont_touch [examples $loose]"
    if {$tree_built} {
        judge {![llength $loose_flops]} "spare flops dont_touch, the clock tree is built [examples $loose_flops]"
    } else {
        puts "     spare flops free of dont_touch not judged: no clock tree yet"
    }

    # Reach of every register to gates and to a flop of its own clock
    set gate_clusters {}
    set flop_clusters {}
    dict for {cluster members} $clusters {
        foreach inst $members {
            switch $kind_of($inst) {
                flop    { dict lappend flop_clusters $clock_of($inst) $cluster }
                tie     {}
                default { lappend gate_clusters $cluster }
            }
        }
    }
    set gate_clusters [lsort -unique $gate_clusters]

    set worst {0 "" ""}
    set far 0
    array unset domain_worst
    array unset domain_far
    array unset domain_count
    foreach register $registers {
        lassign $register inst clock x y
        incr domain_count($clock)
        if {![info exists domain_worst($clock)]} {
            set domain_worst($clock) [list 0 "" ""]
            set domain_far($clock) 0
        }
        lassign [nearest [list $x $y] $gate_clusters] distance cluster
        if {$cluster eq "" || $distance > $limit} { incr far }
        if {$cluster eq "" || $distance >= [lindex $worst 0]} { set worst [list $distance [$inst getName] $cluster] }
        set names [expr {[dict exists $flop_clusters $clock] ? [lsort -unique [dict get $flop_clusters $clock]] : {}}]
        lassign [nearest [list $x $y] $names] distance cluster
        if {$cluster eq "" || $distance > $limit} { incr domain_far($clock) }
        if {$cluster eq "" || $distance >= [lindex $domain_worst($clock) 0]} {
            set domain_worst($clock) [list $distance [$inst getName] $cluster]
        }
    }
    proc reach_text {worst} {
        lassign $worst distance name cluster
        if {$cluster eq ""} { return "none in the level, e.g. for $name" }
        return [format "worst %.1f um, %s to %s" [um $distance] $name $cluster]
    }
    judge {[llength $registers] && !$far} [format "registers within %s um of spare gates: %s, %d of %d beyond" \
        $reach [reach_text $worst] $far [llength $registers]]
    foreach clock [lsort [array names domain_worst]] {
        judge {!$domain_far($clock)} [format "%s registers within %s um of a %s spare flop: %s, %d of %d beyond" \
            $clock $reach $clock [reach_text $domain_worst($clock)] $domain_far($clock) $domain_count($clock)]
    }

    # Level totals, at least twice release 1.3's output format change
    set spare_flops 0
    set spare_ties 0
    foreach inst $spares {
        if {$kind_of($inst) eq "flop"} { incr spare_flops }
        if {$kind_of($inst) eq "tie"} { incr spare_ties }
    }
    set spare_cells [expr {[llength $spares] - $spare_ties}]
    judge {$spare_cells >= $spare_cells_min && $spare_flops >= $spare_flops_min} \
        "$spare_cells spare cells besides $spare_ties ties (at least $spare_cells_min), $spare_flops spare flops (at least $spare_flops_min)"

    # The top's port-buffer band holds port buffers alone.
    if {$design eq "caracara_duc"} {
        set in_band {}
        foreach inst $spares {
            if {[[$inst getBBox] yMin] < $band_high} { lappend in_band [$inst getName] }
        }
        judge {![llength $in_band]} "no spare in the port-buffer band [examples $in_band]"
    }

    # Tie nets of a routed level on Metal1 and Metal2 alone
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        set off {}
        set decoder [odb::dbWireDecoder]
        foreach net $tie_nets {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                if {[llength [$net getITerms]] > 1} { lappend off "[$net getName] (unrouted)" }
                continue
            }
            set layers {}
            $decoder begin $wire
            for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
                if {$op == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                    lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
                } elseif {$op == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                    lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
                } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                    lappend layers [[$decoder getLayer] getName]
                }
            }
            set layers [lsort -unique $layers]
            if {[llength [lsearch -all -inline -not -regexp $layers {^Metal[12]$}]]} {
                lappend off "[$net getName] ([join $layers /])"
            }
        }
        judge {![llength $off]} "[llength $tie_nets] spare tie nets on Metal1 and Metal2 with Via1,\
            [llength $off] elsewhere [join [examples $off] {, }]"
    } else {
        puts "     spare tie net layers not judged: the database is not routed"
    }
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# Next scan input reached from a net through buffers only
proc chain_loads {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}} {
            lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

set on_chain 0
set unused_spares {}
array set seen {}
foreach chain $::env(PLACE_SCAN_CHAINS) {
    lassign [split $chain :] index clock
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set flops {}
    set loads [chain_loads [$scan_in getNet]]
    while {[llength $loads] == 1 && [llength $flops] < 100000} {
        set flop [lindex $loads 0]
        if {[info exists seen($flop)]} break
        set seen($flop) 1
        lappend flops $flop
        set loads [chain_loads [[$flop findITerm Q] getNet]]
    }
    set clocks [lsort -unique [lmap flop $flops {clock_source [$flop findITerm CLK]}]]
    set last [lindex $flops end]
    set ends_on_port 0
    set first_stage 0
    if {$last ne ""} {
        # walk back from the scan output through repair buffers, since the
        # last flop's Q also feeds functional logic through its own buffers
        set source [driver_inst [$scan_out getNet]]
        for {set depth 0} {$depth < 16 && $source ne ""} {incr depth} {
            if {$source eq $last} { set ends_on_port 1; break }
            if {![string match sg13g2_buf* [[$source getMaster] getName]]} break
            set source [driver_inst [[$source findITerm A] getNet]]
        }
        set source [driver_inst [[$last findITerm D] getNet]]
        if {$source ne "" && [is_scan_flop $source] && [clock_source [$source findITerm CLK]] ne $clock} {
            set first_stage 1
        }
        if {$source ne "" && [string match *tie* [[$source getMaster] getName]]} { set first_stage 1 }
    }
    incr on_chain [llength $flops]
    judge {[llength $flops] > 0 && [llength $flops] <= $chain_max && $ends_on_port} \
        "chain $index: [llength $flops] flops from scan_in\[$index\] to scan_out\[$index\]"
    judge {$clocks eq [list $clock]} "chain $index on $clock alone: $clocks"
    judge {!$first_stage} "chain $index does not end on a first synchroniser stage"
}
# An unused spare flop loads nothing and stays off the chains until a fix
# stitches it in. A spare whose output drives anything counts as used.
set scan_flops 0
set off_chain {}
foreach inst $cells {
    if {![is_scan_flop $inst]} continue
    set name [$inst getName]
    if {[regexp "^spare_${design}_\[^_\]+_flop_\[0-9\]+\$" $name] && ![info exists seen($inst)] && [drives_nothing $inst]} {
        lappend unused_spares $name
        continue
    }
    incr scan_flops
    if {![info exists seen($inst)]} { lappend off_chain $name }
}
foreach name [lsort -dictionary $unused_spares] {
    puts "     $name: unused spare, loads nothing, on no chain"
}
judge {$on_chain == $scan_flops && ![llength $off_chain]} [format "every scan flop on a chain: %d of %d, %d unused spare flops left out %s" \
    $on_chain $scan_flops [llength $unused_spares] [examples $off_chain]]

# Partition chains go straight from the top's ports to their partition,
# through repair buffers and hold delay cells at most
proc reaches {net target} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [concat [$net getBTerms] [$net getITerms]] $target] >= 0} { return 1 }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return 0
}

if {$design eq "caracara_duc"} {
    set miswired {}
    foreach inst $macros {
        if {![regexp {^u_antenna([0-9]+)$} [$inst getName] -> antenna]} continue
        for {set bit 0} {$bit < 5} {incr bit} {
            set index [expr {5 * $antenna + $bit}]
            set port_in  [$block findBTerm "scan_in\[$index\]"]
            set port_out [$block findBTerm "scan_out\[$index\]"]
            set pin_in   [$inst findITerm "scan_in\[$bit\]"]
            set pin_out  [$inst findITerm "scan_out\[$bit\]"]
            if {![reaches [$port_in getNet] $pin_in]}   { lappend miswired "scan_in\[$index\]" }
            if {![reaches [$pin_out getNet] $port_out]} { lappend miswired "scan_out\[$index\]" }
        }
    }
    judge {![llength $miswired]} "partition chains on their own top ports [lrange $miswired 0 3]"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
if {$failures} { exit 1 }
