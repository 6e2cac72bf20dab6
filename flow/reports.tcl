# ---------------------------------------------------------------
# reports.tcl
# Timing and area reports of a stage
# ---------------------------------------------------------------

# Worst and total negative slack of each clock at one corner
proc clock_slack {clock corner} {
    set paths [find_timing_paths -path_group $clock -corner $corner -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
    set worst [get_property [lindex [find_timing_paths -path_group $clock -corner $corner \
        -path_delay max] 0] slack]
    return [list $worst $total [llength $paths]]
}

# Worst hold slack and failing endpoints at one corner
proc hold_slack {corner} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set failing [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    return [list $worst [llength $failing]]
}

# Late clock arrival at the flops of one clock: count, least, mean, most.
# With several corners loaded it is the slowest corner's.
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} { return {0 0 0 0} }
    set arrivals [lsort -real $arrivals]
    return [list [llength $arrivals] [lindex $arrivals 0] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}

proc report_clock_latencies {dir stage} {
    file mkdir $dir
    set report [open $dir/${stage}_clocks.txt w]
    puts $report [format "%-10s %6s %8s %8s %8s %8s" clock flops least mean most spread]
    foreach clock [get_clocks *] {
        lassign [clock_arrivals $clock] count least mean most
        puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" [get_name $clock] $count $least $mean $most \
            [expr {$most - $least}]]
        utl::info FLW 32 [format "%s flops: %d, late arrival %.3f to %.3f ns, mean %.3f" \
            [get_name $clock] $count $least $most $mean]
    }
    close $report
}

# Area of the core in um2, for an L-shaped outline too
proc core_area {} {
    set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
    set count [$points size]
    set twice 0.0
    for {set i 0} {$i < $count} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % $count}]]
        set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
    }
    return [expr {abs($twice) / 2e6}]
}

proc report_placed_timing {dir stage} {
    file mkdir $dir
    set summary [open $dir/${stage}_summary.txt w]
    puts $summary [format "%-10s %10s %10s %10s" clock wns_ns tns_ns failing]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        lassign [clock_slack $name slow] worst total count
        puts $summary [format "%-10s %10.3f %10.3f %10d" $name $worst $total $count]
        utl::info FLW 30 [format "%s slow: WNS %.3f ns, TNS %.3f ns, %d failing" $name $worst $total $count]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach corner $::corners {
            lassign [hold_slack $corner] worst count
            puts $summary [format "hold %-5s %10.3f %10s %10d" $corner $worst - $count]
            utl::info FLW 31 [format "hold %s: worst %.3f ns, %d failing" $corner $worst $count]
        }
    }
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [core_area]
    puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $summary

    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pin} -format full_clock_expanded > $dir/${stage}_setup_paths.txt
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout input_pin} -format full_clock_expanded > $dir/${stage}_hold_paths.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt
}
