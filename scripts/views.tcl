# ---------------------------------------------------------------
# views.tcl
# Hand-off views of one routed level
# ---------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set task   $::env(VIEWS_TASK)
set out    $::env(VIEWS_OUT)
set final  $::env(BUILD_DIR)/$design/9_final
file mkdir $out

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# The flow's final step writes an extraction for each RC corner where it
# has them, and otherwise the nominal one serves every corner.
proc spef_of {corner} {
    global final
    if {[file exists ${final}_$corner.spef]} { return ${final}_$corner.spef }
    return $final.spef
}

# Constraints of one mode for a routed level
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
}

# ---------------------------------------------------------------
# Netlist and abstract
# ---------------------------------------------------------------
if {$task eq "layout"} {
    read_views $::env(MACROS) slow
    read_db $final.odb
    set block [ord::get_db_block]

    # Fillers and decaps have no signal pin and no place in a netlist.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v

    # The abstract obstructs the whole bounding box on every layer it
    # uses. An L-shaped level keeps its notch free, so each obstruction is
    # clipped to the die outline and the outline is given as OVERLAP.
    set dbu [$block getDbUnitsPerMicron]
    set outline {}
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend outline [list [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
    }

    # The outline as rectangles, one slab between each pair of corner heights
    set ys [lsort -real -unique [lmap point $outline {lindex $point 1}]]
    set pieces {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set middle [expr {($low + $high) / 2}]
        set crossings {}
        foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
            lassign $a ax ay
            lassign $b bx by
            if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} { lappend crossings $ax }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend pieces [list $left $low $right $high]
        }
    }
    if {![llength $pieces]} { fail "die outline of $design gives no rectangles" }

    write_abstract_lef -bloat_occupied_layers $out/$design.lef.raw
    set channel [open $out/$design.lef.raw]
    set lines [split [read $channel] \n]
    close $channel
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} { fail "abstract of $design has no OBS section" }
    set lef [open $out/$design.lef w]
    puts $lef [join [lrange $lines 0 $start] \n]
    puts $lef "    LAYER OVERLAP ;"
    foreach piece $pieces { puts $lef [format "     RECT %.3f %.3f %.3f %.3f ;" {*}$piece] }
    set clipped 0
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            foreach piece $pieces {
                lassign $piece px0 py0 px1 py1
                set box [list [expr {max($x0, $px0)}] [expr {max($y0, $py0)}] [expr {min($x1, $px1)}] [expr {min($y1, $py1)}]]
                if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
                    puts $lef [format "     RECT %.3f %.3f %.3f %.3f ;" {*}$box]
                }
            }
            incr clipped
        } else {
            puts $lef $line
        }
    }
    close $lef
    file delete $out/$design.lef.raw
    puts "abstract: $clipped obstructions clipped to [llength $pieces] outline rectangles"
}

# ---------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------
# One corner a session: with several loaded, the fast view would take
# the slow corner's clock-to-output. The parasitics are read from the
# SPEF, because extract_parasitics in the session leaves the timer
# without any wire.
if {$task eq "liberty"} {
    set corner $::env(VIEWS_CORNER)
    read_views $::env(MACROS) $corner
    read_db $final.odb

    # The top's SDC sets drivers in every mode, and the model would count
    # them into each arc, so they are left out while it is read. Its
    # derates are kept aside until the model is written.
    set derates {}
    rename set_driving_cell views_set_driving_cell
    rename set_timing_derate views_set_timing_derate
    proc set_driving_cell {args} {}
    proc set_timing_derate {args} { lappend ::derates $args }
    read_mode $::env(VIEWS_MODE)
    rename set_driving_cell {}
    rename set_timing_derate {}
    rename views_set_driving_cell set_driving_cell
    rename views_set_timing_derate set_timing_derate

    # Each table of the model adds the load of the level above, so the
    # SDC's own port loads are taken off, ahead of the parasitics.
    set_load 0 [all_outputs]
    read_spef [spef_of $corner]
    set model $out/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model.raw

    # The model's arcs carry no derate. The chip's own derate on cell delays
    # covers its delay arcs but never a setup or hold constraint, so each
    # constraint is moved by what the SDC's derates change in the level's
    # own paths from that port (5% of the capture clock's insertion and of
    # the path inside).
    set channel [open $model.raw]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set arcs {}
    set arc_at {}
    set index 0
    foreach line $lines {
        regexp {^\s*pin\("?([^")]+)"?\)} $line -> port
        regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
        if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
            if {![regexp {^(setup|recovery|hold|removal)_(rising|falling)$} $type -> check clock_edge]} {
                fail "$model: constraint of type $type on $port"
            }
            set arc [list $port $related [string map {rising rise falling fall} $clock_edge] $edge \
                [expr {$check in {setup recovery} ? "setup" : "hold"}]]
            dict set arcs $arc {}
            dict set arc_at $index $arc
        }
        incr index
    }

    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { set clock_of([get_full_name $source]) [get_name $clock] }
    }

    # Latest or earliest arrival at the port that its paths allow
    proc allowed_times {arcs} {
        set times {}
        foreach arc [dict keys $arcs] {
            lassign $arc port related clock_edge edge check
            if {![info exists ::clock_of($related)]} { fail "no clock on $related, the related pin of $port" }
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set allowed {}
            foreach path [find_timing_paths -${edge}_from [get_ports $port] -${clock_edge}_to [get_clocks $::clock_of($related)] \
                    -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                set arrival [get_property [lindex [get_property $path points] 0] arrival]
                lappend allowed [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
            }
            if {![llength $allowed]} continue
            dict set times $arc [expr {$delay eq "max" ? [tcl::mathfunc::min {*}$allowed] : [tcl::mathfunc::max {*}$allowed]}]
        }
        return $times
    }

    set plain [allowed_times $arcs]
    foreach derate $derates { set_timing_derate {*}$derate }
    set derated [allowed_times $arcs]
    set shifts {}
    dict for {arc time} $plain {
        if {![dict exists $derated $arc]} { fail "$arc is timed without the derates only" }
        set shift [expr {[dict get $derated $arc] - $time}]
        dict set shifts $arc [expr {[lindex $arc end] eq "setup" ? -$shift : $shift}]
    }

    # The model with its constraints moved
    set channel [open $model w]
    set shift 0.0
    set inside 0
    set index 0
    foreach line $lines {
        if {[dict exists $arc_at $index]} {
            set arc [dict get $arc_at $index]
            set shift [expr {[dict exists $shifts $arc] ? [dict get $shifts $arc] : 0.0}]
        }
        if {[regexp {^\s*values\(} $line]} { set inside 1 }
        if {$inside && $shift != 0.0} {
            set pieces [split $line \"]
            for {set piece 1} {$piece < [llength $pieces]} {incr piece 2} {
                set numbers [split [lindex $pieces $piece] ,]
                lset pieces $piece [join [lmap number $numbers {format %.5f [expr {$number + $shift}]}] ", "]
            }
            set line [join $pieces \"]
        }
        if {$inside && [string match *)* $line]} {
            set inside 0
            set shift 0.0
        }
        puts $channel $line
        incr index
    }
    close $channel
    file delete $model.raw

    set largest 0.0
    set where -
    dict for {arc shift} $shifts {
        if {abs($shift) > abs($largest)} { lassign [list $shift $arc] largest where }
    }
    puts [format "derates: %d of %d constraints moved, by up to %+.3f ns (%s)" \
        [dict size $shifts] [dict size $arcs] $largest $where]
    foreach arc [dict keys $arcs] {
        if {![dict exists $shifts $arc]} { puts "derates: no timed path, kept as written: $arc" }
    }
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# Every corner is loaded, so that the reference register of each port
# budget is the one nearest the mean at all of them. The extraction is
# read ahead of the SDC, which measures the mean arrivals, and again after
# it, since the SDC's loads are timed only once it is read again.
if {$task eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    read_views $::env(MACROS) {slow typ fast}
    read_db $final.odb
    foreach corner {slow typ fast} { read_spef -corner $corner [spef_of $corner] }
    read_mode $mode
    foreach corner {slow typ fast} { read_spef -corner $corner [spef_of $corner] }
    write_sdc $out/${design}_$mode.sdc
}
