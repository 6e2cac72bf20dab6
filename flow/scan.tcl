# ---------------------------------------------------------------
# scan.tcl
# Scan chains stitched by location, one clock each
# ---------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in serpentine order over bands of rows
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch every chain of the settings onto its scan_in and scan_out ports
proc stitch_scan_chains {chains enable max_length} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]

    # Flops by clock port
    array set domain {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq ""} {
            utl::error FLW 20 "no clock port found behind [$inst getName]"
        }
        lappend domain($clock) $inst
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
                set source_clock [clock_source [$source findITerm CLK]]
                if {$source_clock ne $clock} { set first_stage($flop) 1 }
                set next_stage($source) $flop
            } elseif {[string match *tie* [[$source getMaster] getName]]} {
                set first_stage($flop) 1
            }
        }
    }

    # Chains
    set band [expr {8 * 3780}]
    foreach clock [array names domain] {
        set indices {}
        foreach chain $chains {
            lassign [split $chain :] index chain_clock
            if {$chain_clock eq $clock} { lappend indices $index }
        }
        if {![llength $indices]} {
            utl::error FLW 21 "[llength $domain($clock)] scan flops on $clock have no chain"
        }
        set flops [serpentine $domain($clock) $band]

        # Each first stage is followed by its own second stage
        set ordered {}
        array unset taken
        foreach flop $flops {
            if {[info exists taken($flop)]} continue
            lappend ordered $flop
            set taken($flop) 1
            if {[info exists first_stage($flop)] && [info exists next_stage($flop)]} {
                set second $next_stage($flop)
                if {![info exists taken($second)] && [lsearch -exact $domain($clock) $second] >= 0} {
                    lappend ordered $second
                    set taken($second) 1
                }
            }
        }

        set count [llength $indices]
        set length [expr {int(ceil(double([llength $ordered]) / $count))}]
        if {$length > $max_length} {
            utl::error FLW 22 "$clock chains of $length flops exceed $max_length"
        }
        foreach index $indices {
            set members [lrange $ordered 0 [expr {$length - 1}]]
            set ordered [lrange $ordered $length end]
            set members [end_on_plain_flop $members first_stage]
            connect_chain $index $members $enable_net
            utl::info FLW 23 "chain $index on $clock: [llength $members] flops"
        }
    }
}

# A chain must not end on a first synchroniser stage, so the last flop
# that is neither a first stage nor right behind one moves to the end.
proc end_on_plain_flop {members first_name} {
    upvar $first_name first_stage
    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
        set flop [lindex $members $k]
        set before [expr {$k > 0 ? [lindex $members [expr {$k - 1}]] : ""}]
        if {![info exists first_stage($flop)] && ![info exists first_stage($before)]} {
            return [concat [lreplace $members $k $k] [list $flop]]
        }
    }
    utl::error FLW 24 "no chain end outside the synchronisers"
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
