# ---------------------------------------------------------------
# cts_duc_antenna.tcl
# Partition clock tree balanced across its carrier gates
# ---------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Stock tree
# Dummy loads only even out the builder's levels, and the leaves are
# resized below, so the builder adds none.
set options {}
if {!$::env(CTS_DUMMY_LOADS)} { lappend options -dont_use_dummy_load }
if {$::env(CTS_LEAF_BUFFER) ne ""} { lappend options -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) }
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -apply_ndr none \
    -repair_clock_nets {*}$options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------
# The builder drives its root from the clock pin over the whole wire to
# the sinks' centre. Loads further from the pin than the root wire length
# are moved behind root buffers spaced evenly along the way to them.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set far {}
        set furthest 0.0
        foreach iterm [loads_of [$bterm getNet]] {
            lassign [location_of [$iterm getInst]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance <= $::env(CTS_ROOT_WIRE_LENGTH)} continue
            lappend far [pin_name $iterm]
            if {$distance > $furthest} {
                set furthest $distance
                set end [list $x $y]
            }
        }
        set count [expr {int(ceil($furthest / $::env(CTS_ROOT_WIRE_LENGTH))) - 1}]
        for {set k 1} {$k <= $count} {incr k} {
            set x [expr {$pin_x + ([lindex $end 0] - $pin_x) * $k / ($count + 1)}]
            set y [expr {$pin_y + ([lindex $end 1] - $pin_y) * $k / ($count + 1)}]
            insert_buffer -load_pins $far -buffer_cell $::env(CTS_ROOT_BUFFER) -location [list $x $y] \
                -buffer_name clkbuf_pin_ -net_name clknet_pin_
        }
    }
}

# ---------------------------------------------------------------
# Carrier gate outputs
# ---------------------------------------------------------------
# A carrier gate (sg13g2_slgcp_1) would drive its register tree and its
# buffer's read clock with edges of about 0.27 ns at the slow corner, so
# each gate gets one small buffer beside it to carry those loads.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_GATE_BUFFER) \
        -location [location_of $gate] -buffer_name clkbuf_gate_ -net_name clknet_gate_
}
estimate_parasitics -placement

# ---------------------------------------------------------------
# Buffer sizes
# ---------------------------------------------------------------
source flow/cts_sizing.tcl
utl::info FLW 66 "clock tree buffers made smaller: [sizing::shrink_all]"
utl::info FLW 67 "clock tree buffers grown back: [sizing::grow]"
utl::info FLW 68 "clock tree buffers by cell: [sizing::counts]"

# ---------------------------------------------------------------
# Sinks and branches
# ---------------------------------------------------------------
# A branch is the sinks below one carrier gate, or the ungated ones;
# every SRAM clock pin is a branch of its own.
proc gate_above {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return free }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return free }
        set net [$input getNet]
    }
}

# Nets from a sink up to the clock pin
proc nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq ""} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

# {branch {iterm ...}} for the sinks of clk_dsp
proc clock_branches {} {
    set branches {}
    foreach pin [all_registers -clock_pins -clock clk_dsp] {
        set iterm [sta::sta_to_db_pin $pin]
        set gate [gate_above [$iterm getNet]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend branches [pin_name $iterm] $iterm
        } else {
            dict lappend branches $gate $iterm
        }
    }
    return $branches
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [arrival $iterm]}] }
    return [expr {$total / [llength $iterms]}]
}

# Deepest net that carries every sink of the branch
proc branch_root {iterms} {
    set common [nets_above [lindex $iterms 0]]
    foreach iterm [lrange $iterms 1 end] {
        set above [nets_above $iterm]
        set common [lmap net $common {expr {$net in $above ? $net : [continue]}}]
    }
    return [lindex $common 0]
}

# Clock sinks below a net, through buffers and gates; the builder's dummy
# loads (buffers and inverters with a free output) count as none.
proc sinks_below {net} {
    set count 0
    foreach iterm [loads_of $net] {
        set output ""
        foreach name {X Y GCLK} {
            set found [[$iterm getInst] findITerm $name]
            if {$found ne "NULL"} { set output $found }
        }
        if {$output eq ""} {
            incr count
        } elseif {[$output getNet] ne "NULL"} {
            incr count [sinks_below [$output getNet]]
        }
    }
    return $count
}

# Buffers between the branch's root driver and the first net it shares,
# nearest the root first
proc branch_chain {root} {
    set chain {}
    set driver [[driver_of $root] getInst]
    set net [[$driver findITerm A] getNet]
    while {[llength [loads_of $net]] == 1} {
        set source [driver_of $net]
        if {$source eq ""} break
        set inst [$source getInst]
        if {![is_buffer $inst]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# ---------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------
# The stock builder balances the ungated branch and the SRAM clocks
# against the gated branches by estimate, and overshoots. Every branch
# is brought to the mean arrival of the gated registers here, from
# propagated arrivals: delay buffers come out of a late branch's chain,
# and an early branch gets one at its root.
set branches [clock_branches]
set gated {}
dict for {branch iterms} $branches {
    if {$branch ne "free" && ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
        lappend gated {*}$iterms
    }
}
if {![llength $gated]} { set gated [concat {*}[dict values $branches]] }
set target [mean_arrival $gated]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
utl::info FLW 60 [format "clk_dsp branch target %.3f ns" $target]

set added 0
proc delay_before {iterms location} {
    insert_buffer -load_pins [lmap iterm $iterms {pin_name $iterm}] -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -location $location -buffer_name clkdly_ -net_name clkdlynet_
    incr ::added
}

# A late branch loses the nearest whole number of chain buffers, spread
# along the chain, and an early one gets a delay buffer at its root, until
# its mean lies within the tolerance.
dict for {branch iterms} $branches {
    for {set pass 0} {$pass < 8} {incr pass} {
        set error [expr {[mean_arrival $iterms] - $target}]
        if {abs($error) <= $tolerance} break
        set root [branch_root $iterms]
        if {[sinks_below $root] != [llength $iterms]} {
            utl::warn FLW 65 "clk_dsp branch $branch shares its root net [$root getName] and stays as built"
            break
        }
        set root_driver [[driver_of $root] getInst]
        if {$error < 0} {
            delay_before [list [$root_driver findITerm A]] [location_of $root_driver]
        } else {
            set chain [branch_chain $root]
            if {![llength $chain]} break
            set step [expr {([arrival [$root_driver findITerm A]] - [arrival [[lindex $chain end] findITerm A]])
                            / [llength $chain]}]
            set count [expr {min([llength $chain], max(1, int(round($error / $step))))}]
            set names {}
            for {set k 0} {$k < $count} {incr k} {
                lappend names [[lindex $chain [expr {int(($k + 0.5) * [llength $chain] / $count)}]] getName]
            }
            remove_buffers {*}$names
        }
        estimate_parasitics -placement
    }
    utl::info FLW 61 [format "clk_dsp branch %s: %d sinks, mean %.3f ns" $branch [llength $iterms] \
        [mean_arrival $iterms]]
}

# ---------------------------------------------------------------
# Early leaves
# ---------------------------------------------------------------
# Registers that the builder hangs on an inner level of the tree come in
# one buffer early; they get a delay buffer of their own.
set leaves {}
dict for {branch iterms} [clock_branches] {
    foreach iterm $iterms { dict lappend leaves [$iterm getNet] $iterm }
}
dict for {net iterms} $leaves {
    if {[mean_arrival $iterms] >= $target - $::env(CTS_EARLY_LEAF)} continue
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_of [$iterm getInst]] sink_x sink_y
        set x [expr {$x + $sink_x / [llength $iterms]}]
        set y [expr {$y + $sink_y / [llength $iterms]}]
    }
    delay_before $iterms [list $x $y]
}
estimate_parasitics -placement
utl::info FLW 62 "clk_dsp delay buffers added: $added"
utl::info FLW 67 "clock tree buffers grown back: [sizing::grow]"
utl::info FLW 68 "clock tree buffers by cell: [sizing::counts]"

# ---------------------------------------------------------------
# Slew
# ---------------------------------------------------------------
# Every pin of every tree, buffers and gates included, is held at the
# slow corner to the build limit, which lies below the SDC's.
set worst 0.0
set worst_pin ""
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set pin [get_pins [pin_name $iterm]]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [pin_name $iterm]
                }
                if {[$iterm isOutputSignal]} continue
                foreach output {X GCLK} {
                    set next [[$iterm getInst] findITerm $output]
                    if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
                }
            }
        }
    }
}
utl::info FLW 63 [format "clock tree slew at most %.3f ns, at %s" $worst $worst_pin]
if {$worst > $::env(CTS_MAX_SLEW)} {
    utl::error FLW 64 [format "clock tree slew %.3f ns at %s exceeds %s ns" $worst $worst_pin $::env(CTS_MAX_SLEW)]
}
