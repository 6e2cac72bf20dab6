# ---------------------------------------------------------------
# word_spread.tcl
# Capture spread of the ring words that cross to clk_dsp whole
# ---------------------------------------------------------------
# The proof of duc_word_sync assumes that the first stages take the bits
# of one write at most one clk_dsp edge apart. Each bit's window runs from
# its earliest data arrival less hold to its latest arrival plus setup,
# both taken from its own clock edge, and all windows of a word must fit
# within one period.

source scripts/flat_load.tcl

# Words taken whole: instance of duc_word_sync and its width
set words {u_scheduler.u_enable_sync 8 u_scheduler.u_offset_sync 9}

set dsp [get_clocks -quiet clk_dsp]
set ring [get_clocks -quiet clk_ring]
if {$dsp eq "" || $ring eq ""} {
    fail "clk_dsp or clk_ring is not defined"
    puts "WORD SPREAD FAILED: $failures"
    exit 1
}
# Times of pins and clocks are in ns here; those of path ends in seconds.
set period [get_property $dsp period]

# The SDC waives hold on the crossing; it is restored here, in this
# session only, so that each first stage's hold time can be read.
unset_path_exceptions -hold -from $ring -to $dsp

set ring_registers {}
foreach cell [all_registers -cells -clock $ring] {
    dict set ring_registers [get_full_name $cell] 1
}

# Arrival at a pin in ns, the largest or the smallest over the given
# transitions; an unset or infinite arrival fails.
proc pin_arrival {pin which edges} {
    set values {}
    foreach edge $edges {
        set value [get_property $pin arrival_${which}_$edge]
        if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e3} {
            fail "[get_full_name $pin]: no $which $edge arrival"
            return ""
        }
        lappend values $value
    }
    return [tcl::mathfunc::$which {*}$values]
}

# Setup or hold time of the check at a pin, in ns, from the worst path
proc check_margin {pin delay} {
    set ends [find_timing_paths -to $pin -path_delay $delay]
    if {![llength $ends]} {
        fail "[get_full_name $pin]: no $delay path"
        return ""
    }
    set end [lindex $ends 0]
    # The SDC bounds the crossing by set_max_delay, whose end still takes
    # the register's setup time.
    if {![$end is_check] && ![$end is_path_delay]} {
        fail "[get_full_name $pin]: its $delay path ends in no register check"
        return ""
    }
    return [expr {[$end margin] * 1e9}]
}

puts [format "%-28s %-6s %5s %9s %9s %9s %9s %7s" word corner bits "early" "late" "span" "period" "edges"]
foreach {word width} $words {
    set flops [get_cells -quiet "$word.g_sync?*?.u_sync.stage1*"]
    if {[llength $flops] != $width} {
        fail "$word: [llength $flops] first stages found, $width expected"
        continue
    }
    set lates {}
    set earlies {}
    foreach flop $flops {
        set name [get_full_name $flop]
        set d [get_pins -quiet $name/D]
        set ck [get_pins -quiet $name/CLK]
        if {$d eq "" || $ck eq ""} {
            fail "$name: no D or CLK pin"
            continue
        }
        # The bit must come from a register of clk_ring alone.
        set sources [get_fanin -to $d -flat -startpoints_only -only_cells]
        if {[llength $sources] != 1 || ![dict exists $ring_registers [get_full_name [lindex $sources 0]]]} {
            fail "$name: its data comes from [llength $sources] start points, not from one clk_ring register"
            continue
        }
        # Data of either sense; the first stages take the rising clock edge.
        set data_max [pin_arrival $d max {rise fall}]
        set data_min [pin_arrival $d min {rise fall}]
        set clock_max [pin_arrival $ck max rise]
        set clock_min [pin_arrival $ck min rise]
        set setup [check_margin $d max]
        set hold [check_margin $d min]
        if {"" in [list $data_max $data_min $clock_max $clock_min $setup $hold]} continue
        set late [expr {$data_max - $clock_min + $setup}]
        set early [expr {$data_min - $clock_max - $hold}]
        lappend lates $late
        lappend earlies $early
        puts [format "  %-70s data %.3f to %.3f, clock %.3f to %.3f, setup %.3f, hold %.3f ns" $name \
            $data_min $data_max $clock_min $clock_max $setup $hold]
    }
    if {[llength $lates] != $width} {
        fail "$word: [llength $lates] of $width bits measured"
        continue
    }
    set early [tcl::mathfunc::min {*}$earlies]
    set late [tcl::mathfunc::max {*}$lates]
    set span [expr {$late - $early}]
    set edges [expr {$span <= $period ? 1 : 2}]
    puts [format "%-28s %-6s %5d %9.3f %9.3f %9.3f %9.3f %7s" $word $corner $width $early $late $span $period \
        [expr {$edges == 1 ? "<= 1" : "2 or more"}]]
    if {$span > $period} {
        fail [format "%s: the bits of one write can be taken two or more edges apart (span %.3f ns over the %.3f ns period)" \
            $word $span $period]
    }
}

if {$failures} {
    puts "WORD SPREAD FAILED: $failures"
    exit 1
}
puts "WORD SPREAD PASSED"
