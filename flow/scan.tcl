# ---------------------------------------------------------------
# scan.tcl
# Scan chains stitched by clock branch and location
# ---------------------------------------------------------------

# Driver instance of a net, or "" for a port or nothing
proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port and branch behind a clock pin, through buffers, inverters
# and gates. The branch is the first clock gate on the way, or the port
# for an ungated flop.
proc clock_trace {iterm} {
    set branch ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$branch eq ""} { set branch [$bterm getName] }
                return [list [$bterm getName] $branch]
            }
        }
        set inst [driver_inst $net]
        if {$inst eq ""} { return {} }
        if {$branch eq "" && [is_clock_gate $inst]} { set branch [$inst getName] }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return {} }
    }
    return {}
}

proc clock_source {iterm} {
    return [lindex [clock_trace $iterm] 0]
}

# ---------------------------------------------------------------
# State after reset
# ---------------------------------------------------------------
# A reset pin tied off counts as no reset.
proc has_reset {flop} {
    set pin [$flop findITerm RESET_B]
    if {$pin eq "NULL"} { set pin [$flop findITerm SET_B] }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    set source [driver_inst [$pin getNet]]
    return [expr {$source eq "" || ![string match *tie* [[$source getMaster] getName]]}]
}

# Flops whose state after reset is unknown: those without a reset, and
# every flop that their outputs or a macro's reach through logic. A flop
# with a reset can still load unknown data at each clock, such as the
# capture register of a memory's read data.
proc unknown_after_reset {block} {
    set nets {}
    foreach inst [$block getInsts] {
        set unreset [expr {[is_scan_flop $inst] && ![has_reset $inst]}]
        if {![[$inst getMaster] isBlock] && !$unreset} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }

    # Clock pins and scan data are not followed, as in functional mode.
    array set seen {}
    array set unknown {}
    for {set k 0} {$k < [llength $nets]} {incr k} {
        set net [lindex $nets $k]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] ni {D RESET_B SET_B}} continue
                set unknown($inst) 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [array get unknown]
}

# ---------------------------------------------------------------
# Order
# ---------------------------------------------------------------
# Flops in serpentine order over bands of rows, in whichever of the four
# directions starts nearest the given point
proc serpentine {flops band from} {
    if {![llength $flops]} { return {} }
    lassign $from from_x from_y
    set best {}
    foreach rows {increasing decreasing} {
        foreach sense {1 -1} {
            set keyed {}
            foreach flop $flops {
                lassign [centre $flop] x y
                set row [expr {$y / $band}]
                set key [expr {$row % 2 ? -$sense * $x : $sense * $x}]
                lappend keyed [list $row $key $flop]
            }
            set sorted [lsort -integer -index 0 -$rows [lsort -integer -index 1 $keyed]]
            lassign [centre [lindex $sorted 0 2]] x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance [lmap item $sorted {lindex $item 2}]]
            }
        }
    }
    return [lindex $best 1]
}

# Ends of a chain that starts at a position of the gated flops: each
# branch boundary in reach, and the furthest flop, counting one ungated
# flop between two branches
proc side_ends {ends start length} {
    set result [list $start]
    set position $start
    set room $length
    for {set g 0} {$g < [llength $ends] - 1} {incr g} {
        set group_end [lindex $ends $g+1]
        if {$group_end <= $position} continue
        if {$position > $start} { incr room -1 }
        if {$room <= 0} break
        set taken [expr {min($room, $group_end - $position)}]
        incr position $taken
        incr room -$taken
        lappend result $position
        if {$position < $group_end} break
    }
    return [lsort -integer -unique $result]
}

proc side_pieces {ends start end} {
    set pieces 0
    for {set g 0} {$g < [llength $ends] - 1} {incr g} {
        if {[lindex $ends $g] < $end && [lindex $ends $g+1] > $start} { incr pieces }
    }
    return $pieces
}

# Cuts of the gated flops, laid end to end by branch, into chains with
# the fewest changes of branch. A chain of one branch alone has none,
# one branch and ungated flops one, and each further branch adds two.
proc plan_sides {sizes lengths} {
    set ends {0}
    foreach size $sizes { lappend ends [expr {[lindex $ends end] + $size}] }
    set states [dict create 0 {0 {}}]
    foreach length $lengths {
        set next [dict create]
        dict for {start state} $states {
            lassign $state cost cuts
            foreach end [side_ends $ends $start $length] {
                set size [expr {$end - $start}]
                set pieces [side_pieces $ends $start $end]
                if {$size == 0 || ($size == $length && $pieces == 1)} {
                    set changes 0
                } elseif {$pieces == 1} {
                    set changes 1
                } else {
                    set changes [expr {2 * $pieces - 2}]
                }
                set total [expr {$cost + $changes}]
                if {![dict exists $next $end] || $total < [lindex [dict get $next $end] 0]} {
                    dict set next $end [list $total [concat $cuts $end]]
                }
            }
        }
        set states $next
    }
    if {![dict exists $states [lindex $ends end]]} { return {} }
    return [lindex [dict get $states [lindex $ends end]] 1]
}

# ---------------------------------------------------------------
# Chains
# ---------------------------------------------------------------
# Stitch every chain of the settings onto its scan_in and scan_out ports
proc stitch_scan_chains {chains enable max_length} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]

    # Flops by clock port and branch
    array set domain {}
    array set branch_of {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set trace [clock_trace [$inst findITerm CLK]]
        if {![llength $trace]} {
            utl::error FLW 20 "no clock port found behind [$inst getName]"
        }
        lassign $trace clock branch
        lappend domain($clock) $inst
        set branch_of($inst) $branch
    }

    # First synchroniser stages: data from another clock, or a reset
    # synchroniser with its data tied
    array set first_stage {}
    array set next_stage {}
    foreach clock [array names domain] {
        foreach flop $domain($clock) {
            set source [driver_inst [[$flop findITerm D] getNet]]
            if {$source eq ""} continue
            if {[is_scan_flop $source]} {
                if {[clock_source [$source findITerm CLK]] ne $clock} { set first_stage($flop) 1 }
                set next_stage($source) $flop
            } elseif {[string match *tie* [[$source getMaster] getName]]} {
                set first_stage($flop) 1
            }
        }
    }

    array set unknown [unknown_after_reset $block]
    utl::info FLW 25 "[array size unknown] scan flops unknown after reset"

    set band [expr {8 * 3780}]
    foreach clock [lsort [array names domain]] {
        set indices {}
        foreach chain $chains {
            lassign [split $chain :] index chain_clock
            if {$chain_clock eq $clock} { lappend indices $index }
        }
        if {![llength $indices]} {
            utl::error FLW 21 "[llength $domain($clock)] scan flops on $clock have no chain"
        }

        # Balanced lengths
        set total [llength $domain($clock)]
        set count [llength $indices]
        set lengths {}
        for {set c 0} {$c < $count} {incr c} {
            lappend lengths [expr {$total / $count + ($c < $total % $count)}]
        }

        # Gated branches west to east. Ungated flops fill each chain and
        # stand between two gated branches of one chain, so that no shift
        # path runs from one gate's leaves to another's.
        set start [port_centre $block "scan_in\[[lindex $indices 0]\]"]
        array unset group
        foreach flop $domain($clock) { lappend group($branch_of($flop)) $flop }
        set ungated {}
        if {[info exists group($clock)]} {
            set ungated [serpentine $group($clock) $band $start]
            unset group($clock)
        }
        set keyed {}
        foreach branch [array names group] {
            set sum_x 0
            set sum_y 0
            foreach flop $group($branch) {
                lassign [centre $flop] x y
                incr sum_x $x
                incr sum_y $y
            }
            set size [llength $group($branch)]
            lappend keyed [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $branch]
        }
        set sides {}
        set sizes {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set branch [lindex $item 2]
            lappend sides {*}[serpentine $group($branch) $band $start]
            lappend sizes [llength $group($branch)]
        }
        set cuts [plan_sides $sizes $lengths]
        if {![llength $cuts]} {
            utl::error FLW 26 "too few ungated $clock flops to keep the gated branches apart"
        }

        # Segments, each from the end of the one before
        set members {}
        set side_start 0
        set taken 0
        foreach index $indices length $lengths side_end $cuts {
            set pieces {}
            set piece {}
            foreach flop [lrange $sides $side_start [expr {$side_end - 1}]] {
                if {[llength $piece] && $branch_of($flop) ne $branch_of([lindex $piece end])} {
                    lappend pieces $piece
                    set piece {}
                }
                lappend piece $flop
            }
            if {[llength $piece]} { lappend pieces $piece }
            set fill [expr {$length - ($side_end - $side_start)}]
            set side_start $side_end

            set segments {}
            if {[llength $pieces] < 2} {
                lappend segments {*}$pieces [list ungated $fill]
            } else {
                set gaps [expr {[llength $pieces] - 1}]
                foreach piece $pieces {
                    lappend segments $piece
                    if {[llength $segments] < 2 * $gaps} {
                        set share [expr {$fill / $gaps + ([llength $segments] / 2 < $fill % $gaps)}]
                        lappend segments [list ungated $share]
                    }
                }
            }

            set chain {}
            set from [port_centre $block "scan_in\[$index\]"]
            foreach segment $segments {
                if {[lindex $segment 0] eq "ungated"} {
                    set size [lindex $segment 1]
                    set segment [lrange $ungated $taken [expr {$taken + $size - 1}]]
                    incr taken $size
                }
                set ordered [serpentine $segment $band $from]
                if {[llength $ordered]} { set from [centre [lindex $ordered end]] }
                lappend chain {*}$ordered
            }
            dict set members $index $chain
        }

        # First stages followed by their own second stages
        foreach index $indices {
            set chain [dict get $members $index]
            for {set k 0} {$k < [llength $chain]} {incr k} {
                set flop [lindex $chain $k]
                if {![info exists first_stage($flop)] || ![info exists next_stage($flop)]} continue
                set second $next_stage($flop)
                if {[lindex $chain $k+1] eq $second || $branch_of($second) ne $branch_of($flop)} continue
                foreach other $indices {
                    set list [dict get $members $other]
                    set at [lsearch -exact $list $second]
                    if {$at >= 0} { dict set members $other [lreplace $list $at $at] }
                }
                set chain [dict get $members $index]
                set k [lsearch -exact $chain $flop]
                set chain [linsert $chain $k+1 $second]
                dict set members $index $chain
            }
        }

        foreach index $indices {
            set chain [end_on_known_flop [dict get $members $index] first_stage unknown]
            if {[llength $chain] > $max_length} {
                utl::error FLW 22 "chain $index of [llength $chain] $clock flops exceeds $max_length"
            }
            connect_chain $index $chain $enable_net
            set changes 0
            foreach before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
                if {$branch_of($before) ne $branch_of($after)} { incr changes }
            }
            utl::info FLW 23 "chain $index on $clock: [llength $chain] flops, $changes branch changes,\
                ends on [[lindex $chain end] getName]"
        }
    }
}

# The scan output must be known after reset in functional mode, so the
# last flop that is known then, and is neither a first synchroniser stage
# nor right behind one, moves to the end.
proc end_on_known_flop {members first_name unknown_name} {
    upvar $first_name first_stage
    upvar $unknown_name unknown
    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
        set flop [lindex $members $k]
        set before [expr {$k > 0 ? [lindex $members [expr {$k - 1}]] : ""}]
        if {[info exists first_stage($flop)] || [info exists first_stage($before)]} continue
        if {[info exists unknown($flop)]} continue
        return [concat [lreplace $members $k $k] [list $flop]]
    }
    utl::error FLW 24 "no chain end that is known after reset and outside the synchronisers"
}

proc connect_chain {index members enable_net} {
    set block [ord::get_db_block]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set previous [$scan_in getNet]
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect $enable_net
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            $q connect $previous
        }
    }

    # The RTL ties each scan output low until the chain takes it over.
    set old [$scan_out getNet]
    $scan_out disconnect
    set iterms [$old getITerms]
    set tie [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match *tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
    }
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    $scan_out connect $previous
}
