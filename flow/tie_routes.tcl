# ---------------------------------------------------------------
# tie_routes.tcl
# The spare clusters' tie nets: found, judged, held and released
# ---------------------------------------------------------------
# The spare inputs are tied on Metal1 and Metal2 only (architecture
# notes, section 10), so that a metal-only fix can cut a tie on the
# lowest layers. The router takes one layer range a session, so the tie
# nets are routed alone in a stage of their own (ties.tcl) and then held
# as fixed shapes while the rest is routed (route.tcl).

# Nets driven by the spare clusters' tie cells
proc spare_tie_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(SPARE_TIE)} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}

# Routing layers of a net's wire, or "unrouted"
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return unrouted }
    set layers {}
    set decoder [odb::dbWireDecoder]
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
    return [lsort -unique $layers]
}

# Stops the stage unless every tie net is routed on Metal1 and Metal2
proc judge_tie_layers {nets stage} {
    set off {}
    foreach net $nets {
        set layers [wire_layers $net]
        if {[llength [lsearch -all -inline -not -regexp $layers {^Metal[12]$}]]} {
            lappend off "[$net getName] ([join $layers /])"
        }
    }
    if {![llength $nets]} {
        utl::error FLW 91 "$stage: no spare tie net found (SPARE_TIE $::env(SPARE_TIE))"
    }
    if {[llength $off]} {
        utl::error FLW 92 "$stage: [llength $off] of [llength $nets] spare tie nets not on Metal1 and Metal2 only: [join [lrange $off 0 4] {, }]"
    }
    utl::info FLW 93 "$stage: [llength $nets] spare tie nets on Metal1 and Metal2 only"
}

# Stops the stage if the router left a violation in its report
proc judge_route_report {report stage} {
    if {![file exists $report]} { utl::error FLW 94 "$stage: no router report $report" }
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers} { utl::error FLW 95 "$stage: $markers violations in $report" }
}

# The router takes a special net's special wires as fixed shapes of that
# net. Each tie net's routed shapes are copied into special wires, its
# guides dropped, and the net made special, so that the other nets are
# routed around it. Its own wire is detached from it meanwhile, since the
# antenna rounds destroyed the wires of the held nets (run 21's first
# trial), and attached again on release.
set held_wires {}
proc hold_tie_nets {nets} {
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set boxes 0
    foreach net $nets {
        $net clearGuides
        set swire [odb::dbSWire_create $net ROUTED]
        $path_itr begin [$net getWire]
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {[$shape getTechVia] ne "NULL"} {
                        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                    }
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
        }
        set wire [$net getWire]
        $wire detach
        lappend ::held_wires $net $wire
        $net setSpecial
    }
    utl::info FLW 96 "[llength $nets] spare tie nets held as $boxes fixed shapes"
}

# Their own wires are all that stays of them afterwards.
proc release_tie_nets {nets} {
    foreach net $nets {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
    foreach {net wire} $::held_wires { $wire attach $net }
    set ::held_wires {}
}
