# ---------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed partition
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set design $::env(DESIGN)
set base $::env(ECO_BASE_DIR)/$design
set out $::env(BUILD_DIR)/$design
file mkdir $out/reports
set block_name ""

# ---------------------------------------------------------------
# Patch from the netlists
# ---------------------------------------------------------------
set libraries [list $cell_lib(slow)]
foreach macro $::env(MACROS) {
    lappend libraries [dict get [macro_views $macro] lib,slow]
}
set plan $out/eco_plan
exec python3 flow/eco_patch.py plan [join $libraries :] $base/9_final.v $out/1_synth.v $plan.json \
    > $out/reports/eco_plan.txt
source $plan.tcl
utl::info FLW 60 "[lindex [split [read [set stream [open $out/reports/eco_plan.txt]]] \n] 0]"
close $stream

read_views $::env(MACROS)
read_db $base/9_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Routing state of the release, so that only the changed nets reroute
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
remove_fillers
global_route -start_incremental

# Names in the database escape the brackets of a scalar net or cell
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { utl::error FLW 61 "net $name is not in the routed database" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# Start state: every cell's place and master, every net's connections
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------
# A new cell goes to the mean of what it connects: the pins of the nets
# that it reads or drives in the routed design, and the other new cells.
# Clock and reset nets are left out, since any copy of them serves.
proc net_point {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set fixed_points [dict create]
foreach cell $eco_cells {
    lassign $cell name master register pins
    foreach pin $pins {
        lassign $pin pin_name reference
        lassign $reference kind role candidates
        if {$kind ne "old" || $role ne "data"} continue
        foreach candidate $candidates {
            if {![dict exists $fixed_points $candidate]} {
                dict set fixed_points $candidate [net_point [find_net $candidate]]
            }
        }
    }
}

# Loads of each new net among the new cells, and the registers it feeds
set anchors [dict create]
foreach item $eco_reconnect {
    lassign $item inst_name pin_name reference
    lassign $reference kind net_name
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 62 "register $inst_name is not in the routed database" }
    if {$kind eq "new"} { dict lappend anchors $net_name [$inst getLocation] }
}

set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
foreach cell $eco_cells { dict set places [lindex $cell 0] $center }

proc nearest {point candidates} {
    set best {}
    set best_distance {}
    foreach candidate $candidates {
        set other [dict get $::fixed_points $candidate]
        if {$other eq {}} continue
        set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

for {set pass 0} {$pass < 30} {incr pass} {
    # drivers of the new nets, at their current places
    set net_places [dict create]
    foreach cell $eco_cells {
        lassign $cell name master register pins
        foreach pin $pins {
            lassign $pin pin_name reference
            if {[lindex $reference 0] eq "new"} {
                dict lappend net_places [lindex $reference 1] [dict get $places $name]
            }
        }
    }
    set moved [dict create]
    foreach cell $eco_cells {
        lassign $cell name master register pins
        set points {}
        foreach pin $pins {
            lassign $pin pin_name reference
            lassign $reference kind value candidates
            if {$kind eq "new"} {
                foreach point [dict get $net_places $value] {
                    if {$point ne [dict get $places $name]} { lappend points $point }
                }
                if {[dict exists $anchors $value]} {
                    foreach point [dict get $anchors $value] { lappend points $point $point $point }
                }
            } elseif {$kind eq "old" && $value eq "data"} {
                set chosen [nearest [dict get $places $name] $candidates]
                if {$chosen ne {}} { lappend points [dict get $fixed_points $chosen] }
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set moved $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set places [dict merge $places $moved]
}

# ---------------------------------------------------------------
# Clock and reset copies
# ---------------------------------------------------------------
# A new register takes the nearest leaf of its clock's tree that drives
# registers and has room under the fanout limit of 8, and likewise the
# nearest copy of its reset.
set fanout_limit 8
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    return $count
}

proc drives_pin {net pin_name} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin_name} { return 1 }
    }
    return 0
}

# Room is counted on the live nets, which hold every load connected so far.
set added_loads [dict create]
proc choose_copy {point role candidates} {
    set chosen [nearest_copy $point $role $candidates 1]
    if {$chosen ne {}} {
        dict incr ::added_loads $chosen
        return $chosen
    }
    if {$role ne "reset"} { utl::error FLW 63 "no $role net with room near [join $point ,]" }

    # Every reset copy near is at the limit: a new buffer of the reset
    # tree serves up to eight new registers.
    set key [lsort $candidates]
    if {[dict exists $::reset_buffers $key]} {
        lassign [dict get $::reset_buffers $key] net_name count
        if {$count < $::fanout_limit} {
            dict set ::reset_buffers $key [list $net_name [incr count]]
            return $net_name
        }
    }
    set source {}
    set source_distance {}
    foreach candidate $candidates {
        set net [find_net $candidate]
        set extra 0
        if {[sink_count $net] + $extra >= $::fanout_limit} continue
        set driver [net_point $net]
        if {$driver eq {}} continue
        set distance [expr {abs([lindex $point 0] - [lindex $driver 0]) + abs([lindex $point 1] - [lindex $driver 1])}]
        if {$source_distance eq {} || $distance < $source_distance} {
            set source $candidate
            set source_distance $distance
        }
    }
    if {$source eq {}} { utl::error FLW 63 "no reset net with room for a buffer" }
    dict incr ::added_loads $source
    set index [dict size $::reset_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] eco_reset_buffer_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $::block eco_reset_net_$index]
    [$buffer findITerm A] connect [find_net $source]
    [$buffer findITerm X] connect $output
    dict set ::reset_buffers $key [list eco_reset_net_$index 1]
    return eco_reset_net_$index
}
set reset_buffers [dict create]

# A data net takes the nearest copy with room under the fanout limit, or
# the nearest copy where none has room.
proc choose_data {point candidates} {
    # a port's own net reaches logic only through its port buffer
    set inside [lmap candidate $candidates {
        if {[llength [[find_net $candidate] getBTerms]]} continue
        set candidate
    }]
    if {[llength $inside]} { set candidates $inside }
    set roomy {}
    foreach candidate $candidates {
        set extra 0
        if {[sink_count [find_net $candidate]] + $extra < $::fanout_limit} { lappend roomy $candidate }
    }
    set chosen [nearest $point [expr {[llength $roomy] ? $roomy : $candidates}]]
    if {![llength $roomy]} { utl::warn FLW 70 "no copy of $chosen has room for another load" }
    dict incr ::added_loads $chosen
    return $chosen
}

proc nearest_copy {point role candidates room} {
    set pin_name [expr {$role eq "clock" ? "CLK" : "RESET_B"}]
    set best {}
    set best_distance {}
    foreach candidate $candidates {
        set net [find_net $candidate]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![drives_pin $net $pin_name]} continue
        set extra 0
        if {$room && [sink_count $net] + $extra >= $::fanout_limit} continue
        set driver [net_point $net]
        if {$driver eq {}} continue
        # the mean of the net's register pins stands for the leaf
        set x 0
        set y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne $pin_name} continue
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
            incr count
        }
        set distance [expr {abs([lindex $point 0] - $x / $count) + abs([lindex $point 1] - $y / $count)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# ---------------------------------------------------------------
# Edit
# ---------------------------------------------------------------

set new_nets [dict create]
proc net_of {reference point} {
    lassign $reference kind value candidates
    switch $kind {
        new {
            if {![dict exists $::new_nets $value]} {
                set net [odb::dbNet_create $::block eco_net_[dict size $::new_nets]]
                dict set ::new_nets $value $net
            }
            return [dict get $::new_nets $value]
        }
        old {
            if {$value eq "data"} {
                return [find_net [choose_data $point $candidates]]
            }
            return [find_net [choose_copy $point $value $candidates]]
        }
        const {
            set cell [expr {$candidates ? $::tie_high_cell : $::tie_low_cell}]
            lassign $cell tie_master tie_pin
            set tie [odb::dbInst_create $::block [$::db findMaster $tie_master] eco_tie_[incr ::ties]]
            $tie setLocation {*}$point
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $::block eco_tie_net_$::ties]
            [$tie findITerm $tie_pin] connect $net
            return $net
        }
    }
    utl::error FLW 64 "unknown reference $reference"
}
set ties 0

set added_cells {}
set index 0
foreach cell $eco_cells {
    lassign $cell name master register pins
    set point [dict get $places $name]
    # registers keep their names, with the brackets escaped as the netlist reader stores them
    set inst_name [expr {$register ? [string map {[ \\[ ] \\]} $name] : "eco_cell_$index"}]
    incr index
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { utl::error FLW 65 "no master $master" }
    set inst [odb::dbInst_create $block $master_object $inst_name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    foreach pin $pins {
        lassign $pin pin_name reference
        [$inst findITerm $pin_name] connect [net_of $reference $point]
    }
    lappend added_cells $inst_name
}

# Changed registers take their new data
set touched_nets {}
foreach item $eco_reconnect {
    lassign $item inst_name pin_name reference
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend touched_nets $old_net
    $iterm connect [net_of $reference [$inst getLocation]]
}

# Dead logic
# Cells whose every output reads nowhere go, and so do the cells that
# only they read. Clock, scan and macro cells stay.
proc unread {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set removed_cells {}
set queue [lmap net $touched_nets { $net getName }]
set touched_nets [lmap net $touched_nets { $net getName }]
while {[llength $queue]} {
    set net [find_net [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {![unread $net]} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {}} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} { set dead 0 }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend touched_nets {*}[lmap iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        [$iterm getNet] getName
    }]
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    lappend queue {*}$inputs
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 66 "[llength $added_cells] cells added, [llength $removed_cells] removed"

# ---------------------------------------------------------------
# Legalisation of the new cells
# ---------------------------------------------------------------
# Every start cell is locked, so that only the new cells move.
proc lock_start_cells {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        if {[lindex [dict get $::start_cells $name] 2] ne "PLACED"} continue
        $inst setPlacementStatus $status
    }
}

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED

# The patched netlist against the synthesised patched RTL
write_verilog $out/eco_edit.v
exec python3 flow/eco_patch.py verify [join $libraries :] $out/eco_edit.v $out/1_synth.v \
    $out/reports/eco_verify.txt
utl::info FLW 67 [lindex [split [read [set stream [open $out/reports/eco_verify.txt]]] \n] 2]
close $stream

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
# Only the new cells and nets may be sized or buffered, and the reset
# copies that took a load over the limit.
set dont_touch_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isDoNotTouch] || [string match eco_* $name]} continue
    $net setDoNotTouch 1
    lappend dont_touch_nets $net
}
set dont_touch_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![dict exists $start_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend dont_touch_cells $inst
}

set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
foreach net $dont_touch_nets { $net setDoNotTouch 0 }
foreach inst $dont_touch_cells { $inst setDoNotTouch 0 }

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
global_connect
check_supplies {VDD VSS}

# Nothing of the start may have moved or changed size
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] location master
    if {[$inst getLocation] ne $location} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set added [lmap inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    $inst getName
}]
if {$moved || $resized} { utl::error FLW 68 "$moved start cells moved and $resized resized" }

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# The wires of every net whose pins changed go, and the router takes
# those nets alone from the incremental global route.
set rerouted [dict create]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set rerouted $name $net }
}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] $net }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
utl::info FLW 69 "[llength $added] cells added, [llength $removed_cells] removed, [dict size $rerouted] nets rerouted"

set route_args [list -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Antenna rounds, as in the routing stage
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} break
    repair_antennas -iterations 1
    lock_start_cells LOCKED
    detailed_placement
    lock_start_cells PLACED
    detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/eco_antennas.txt

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect

# Figures of the change, fill left out
set added [lmap inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    $inst getName
}]
set report [open $out/reports/eco_changes.txt w]
puts $report [format "%-16s %6d" cells_added [llength $added]]
puts $report [format "%-16s %6d" cells_removed [llength $removed_cells]]
puts $report [format "%-16s %6d" cells_moved $moved]
puts $report [format "%-16s %6d" cells_resized $resized]
puts $report [format "%-16s %6d" nets_rerouted [dict size $rerouted]]
close $report
set report [open $out/reports/eco_cells.txt w]
foreach name [lsort $added] { puts $report "added   $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $removed_cells] { puts $report "removed $name" }
close $report

write_db $out/8_route.odb
