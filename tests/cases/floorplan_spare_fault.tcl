# ---------------------------------------------------------------
# floorplan_spare_fault.tcl
# Level database with one spare cell fault
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/scan.tcl

read_views $::env(MACROS) slow
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set prefix spare_$::env(DESIGN)_c00

# First spare of the cluster whose name matches, such as tie_*
proc spare {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match ${::prefix}_$pattern [$inst getName]]} { lappend found [list [$inst getName] $inst] }
    }
    if {![llength $found]} { utl::error CHK 30 "no spare ${::prefix}_$pattern to break" }
    return [lindex [lsort -dictionary -index 0 $found] 0 1]
}

# odb refuses to change a dont_touch cell or net.
proc unprotect {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

switch $::env(CASE_FAULT) {
    missing {
        # One NAND gate less in the cluster
        set gate [spare nand2_0]
        unprotect $gate
        odb::dbInst_destroy $gate
    }
    used {
        # A spare flop driving the cluster's diode, as a fix would use it,
        # but left off the chains
        set net [odb::dbNet_create $block spare_case_net]
        set diode [spare diode_0]
        set flop [spare flop_0]
        set flop_protected [$flop isDoNotTouch]
        unprotect $diode
        unprotect $flop
        [$diode findITerm A] disconnect
        [$diode findITerm A] connect $net
        [$flop findITerm Q] connect $net
        $diode setDoNotTouch 1
        $flop setDoNotTouch $flop_protected
    }
    loose {
        # A tie that repair could size or remove
        [spare tie_*] setDoNotTouch 0
    }
    moved {
        # The cluster alone within reach of some register goes to the far
        # corner of the core, away from that register.
        set clusters {}
        foreach inst [$block getInsts] {
            if {![regexp "^spare_$::env(DESIGN)_(\[^_\]+)_" [$inst getName] -> cluster]} continue
            if {[string match *_flop_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
            lassign [centre $inst] x y
            dict lappend clusters $cluster [list $x $y]
        }
        set centres {}
        dict for {cluster points} $clusters {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            lappend centres [list $cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
        set best {0 "" ""}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $inst]} continue
            if {[string match spare_* [$inst getName]]} continue
            lassign [centre $inst] x y
            set distances {}
            foreach entry $centres {
                lassign $entry cluster cx cy
                lappend distances [list [expr {abs($cx - $x) + abs($cy - $y)}] $cluster]
            }
            set distances [lsort -integer -index 0 $distances]
            if {[llength $distances] > 1 && [lindex $distances 1 0] > [lindex $best 0]} {
                set best [list [lindex $distances 1 0] [lindex $distances 0 1] $inst]
            }
        }
        lassign $best second cluster register
        if {$second <= $::env(SPARE_REACH) * 1000} {
            utl::error CHK 31 "every register has two spare clusters within reach, so no single move breaks it"
        }
        set core [$block getCoreArea]
        lassign [centre $register] x y
        set target_x [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] - 40000 : [$core xMin] + 10000}]
        set target_y [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - 40000 : [$core yMin] + 10000}]
        set moved 0
        foreach inst [$block getInsts] {
            if {![string match spare_$::env(DESIGN)_${cluster}_* [$inst getName]]} continue
            set protected [$inst isDoNotTouch]
            set status [$inst getPlacementStatus]
            $inst setDoNotTouch 0
            # the placement stage holds the spares (FIRM) inside their fences
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$target_x + $moved % 10 * 4000}] [expr {$target_y + $moved / 10 * 3780}]
            $inst setPlacementStatus $status
            $inst setDoNotTouch $protected
            incr moved
        }
        puts "moved cluster $cluster ($moved cells), the only one within reach of [$register getName]"
    }
    default {
        utl::error CHK 32 "unknown spare fault $::env(CASE_FAULT)"
    }
}
write_db $::env(CHECK_DB)
