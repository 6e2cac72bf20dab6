# ---------------------------------------------------------------
# cts_sizing.tcl
# Clock tree buffers sized to the build slew limit
# ---------------------------------------------------------------

# Each tree buffer becomes the smallest cell of CTS_SIZES whose output
# and loads stay within its limit at the slow corner: CTS_MAX_SLEW for a
# leaf driver, whose loads are sinks, and the lower CTS_INNER_SLEW above
# the leaves, which keeps the levels short. Buffers are taken from the
# sinks up, so a driver is sized against its loads' final input pins.
namespace eval sizing {}

proc sizing::loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc sizing::output_of {inst} {
    foreach name {X GCLK} {
        set found [$inst findITerm $name]
        if {$found ne "NULL" && [$found getNet] ne "NULL"} { return $found }
    }
    return ""
}

# Buffers of every clock's tree, the deepest first
proc sizing::tree_buffers {} {
    set block [ord::get_db_block]
    set depth {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} continue
            set nets [list [list [$bterm getNet] 0]]
            while {[llength $nets]} {
                set nets [lassign $nets entry]
                lassign $entry net level
                foreach iterm [loads $net] {
                    set inst [$iterm getInst]
                    set output [output_of $inst]
                    if {$output eq ""} continue
                    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { dict set depth $inst $level }
                    lappend nets [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 1 [lmap {inst level} $depth {list $inst $level}]] {
        lindex $entry 0
    }]
}

proc sizing::limit {inst} {
    foreach iterm [loads [[$inst findITerm X] getNet]] {
        if {[output_of [$iterm getInst]] ne ""} { return $::env(CTS_INNER_SLEW) }
    }
    return $::env(CTS_MAX_SLEW)
}

proc sizing::worst_slew {inst} {
    set worst 0.0
    set output [$inst findITerm X]
    foreach iterm [concat [list $output] [loads [$output getNet]]] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# The smallest size that keeps the limit; returns 1 if it changed
proc sizing::shrink {inst} {
    set built [[$inst getMaster] getName]
    foreach cell $::env(CTS_SIZES) {
        if {$cell eq $built} break
        replace_cell [$inst getName] $cell
        if {[worst_slew $inst] <= [limit $inst]} { return 1 }
    }
    replace_cell [$inst getName] $built
    return 0
}

# A buffer whose loads see more than the limit, after a smaller driver
# above it or a change of the tree, goes back up one size at a time.
proc sizing::grow {} {
    set grown 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set count 0
        foreach inst [tree_buffers] {
            if {[worst_slew $inst] <= [limit $inst]} continue
            set sizes $::env(CTS_SIZES)
            set next [lindex $sizes [expr {[lsearch -exact $sizes [[$inst getMaster] getName]] + 1}]]
            if {$next eq ""} continue
            replace_cell [$inst getName] $next
            incr count
        }
        estimate_parasitics -placement
        incr grown $count
        if {!$count} break
    }
    return $grown
}

proc sizing::shrink_all {} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [tree_buffers] { incr resized [shrink $inst] }
    estimate_parasitics -placement
    return $resized
}

# Tree buffers by cell, for the log
proc sizing::counts {} {
    set counts {}
    foreach inst [tree_buffers] { dict incr counts [[$inst getMaster] getName] }
    return [lsort -stride 2 $counts]
}
