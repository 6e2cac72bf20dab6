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

# Buffers at the given points in um, each driving the next; the loads
# move from the source net to the last one. Returns the last net. A net
# never takes the name of a cell, since SPEF readers take the net's inner
# nodes (name:N) for that cell's pins.
proc buffer_chain {source loads points cell prefix} {
    set master [[ord::get_db] findMaster $cell]
    set net $source
    set index 0
    foreach point $points {
        lassign $point x y
        set inst [odb::dbInst_create $::block $master ${prefix}_$index]
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block ${prefix}_${index}_net]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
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
# Ports straight from the partitions
# ---------------------------------------------------------------
# The DAC pins lie straight below the partition pins that drive them,
# 7.56 um away, and no row runs under the partitions. A port buffer there
# lands in a channel and drags each bus sideways under the partition, so
# it is removed and the partition's own output buffer drives the port.
proc gap_between {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    return [expr {($dx + $dy) / 1000.0}]
}

set port_buffers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[llength [$output getBTerms]] != 1 || [llength [$output getITerms]] != 1} continue
    set driver [lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "duc_antenna" &&
        [llength [$input getITerms]] == 2 &&
        [gap_between [$driver getBBox] [[lindex [$output getBTerms] 0] getBBox]] < 20} {
        lappend port_buffers [$inst getName]
    }
}
if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
}

# Repair must put nothing on them either: a buffer there finds no row.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    if {[[[$iterm getInst] getMaster] getName] eq "duc_antenna" && [gap_between [$iterm getBBox] [$bterm getBBox]] < 20} {
        $net setDoNotTouch 1
    }
}
utl::info FLW 44 "[llength $port_buffers] port buffers behind partition outputs removed"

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
set half [expr {$strip_low + $top_strip}]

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

# Ungated leaves hang on a branch of their own at the root.
set ungated_net [buffer_chain $root_net [loads_of $root_net $gate_names] [list [list $root_x $root_y]] \
    $trunk_cell clk_dsp_ungated]

# ---------------------------------------------------------------
# Gated trunks to the partition ports
# ---------------------------------------------------------------
# Each runs along the strip, then down the channel that its partition's
# clock pin faces. All four get the same buffer count, so that their
# delays differ only by the length.
set routes {}
set longest 0.0
foreach gate $gates partition $partitions {
    set gated [[$gate findITerm GCLK] getNet]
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
    lappend routes [list $gate $gated $port $corners $length]
}
set count [expr {max(1, int(ceil($longest / $pitch)))}]
set local_nets {}
foreach route $routes {
    lassign $route gate gated port corners length
    regexp {\[([0-9]+)} [$gate getName] -> antenna
    lassign [centre_of [$gate getBBox]] gx gy

    # The gate's own drive is weak, so one strong buffer beside it takes
    # the trunk and the local branch.
    set drive [buffer_chain $gated [loads_of $gated] [list [list $gx [expr {$gy + $row_height}]]] \
        $trunk_cell clk_dsp_antenna${antenna}_drive]
    buffer_chain $drive [list $port] [points_along $corners $count] $trunk_cell clk_dsp_antenna${antenna}_trunk
    set local [buffer_chain $drive [loads_of $drive [list clk_dsp_antenna${antenna}_trunk_0]] \
        [list [list $gx [expr {$gy + 2 * $row_height}]]] $trunk_cell clk_dsp_antenna${antenna}_local]
    lappend local_nets $local
    utl::info FLW 41 [format "antenna %s trunk: %d buffers over %.0f um" $antenna $count $length]
}

# ---------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------
# Only the leaf nets and the slower clocks get trees, so the trunks
# above stay as drawn.
set leaf_nets [concat [list $ungated_net] $local_nets]
set tree_nets [concat [lmap net $leaf_nets {$net getName}] \
    [lmap name {clk_fh clk_ring} {[[$block findBTerm $name] getNet] getName}]]
clock_tree_synthesis -sink_clustering_enable \
    -clk_nets                     $tree_nets \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -apply_ndr none \
    -repair_clock_nets
detailed_placement

# ---------------------------------------------------------------
# Leaves balanced to the partitions
# ---------------------------------------------------------------
# The partitions' flops sit at the port arrival plus their own tree, so
# each leaf branch of the top gets delay cells at its root until its
# mean late arrival at the slow corner matches. The partitions' own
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
proc leaf_pins {net} {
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
            } elseif {![[$inst getMaster] isBlock]} {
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
set target [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] + $inner}]
utl::info FLW 42 [format "partition ports at %s ns, leaf target %.3f ns" \
    [join [lmap value $port_arrivals {format %.3f $value}] " "] $target]

set delay_cell $::env(CTS_DELAY_CELL)
set fine_cell  $::env(CTS_FINE_CELL)
foreach net $leaf_nets {
    set name [$net getName]
    set pins [leaf_pins $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [centre_of [$driver getBBox]] x y
    set added 0
    for {set step 0} {$step < 40} {incr step} {
        set mean [mean_arrival $pins]
        set short [expr {$target - $mean}]
        if {$short < 0.06} break
        set cell [expr {$short > 0.8 ? $delay_cell : $fine_cell}]
        set loads [lmap iterm [loads_of $net] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name ${name}_delay_$step -net_name ${name}_delay_${step}_net
        estimate_parasitics -placement
        incr added
    }
    utl::info FLW 43 [format "%s: %d delay cells, mean %.3f ns against %.3f" $name $added [mean_arrival $pins] $target]
}
detailed_placement
