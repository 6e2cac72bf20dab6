# ---------------------------------------------------------------
# integration_figures.tcl
# Outline, pin, strap and clock tables of a level
# ---------------------------------------------------------------

source flow/platform.tcl
set design  $::env(DESIGN)
set out     $::env(BUILD_DIR)/$design
set figures $::env(FIGURES_DIR)
set corner  ""
if {[info exists ::env(FIGURES_CORNER)]} { set corner $::env(FIGURES_CORNER) }
file mkdir $figures

proc um {dbu} { return [format %.2f [expr {$dbu / 1000.0}]] }
proc ns {value} { return [format %.3f $value] }

# Bus name and bit of a port
proc bus_of {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { return [list $bus $bit] }
    return [list $name ""]
}

# Bits as ranges, highest first: 31:0, or 19:15,9:5
proc bit_ranges {bits} {
    if {[lindex $bits 0] eq ""} { return "" }
    set bits [lsort -integer -decreasing -unique $bits]
    set ranges {}
    set high [lindex $bits 0]
    set low  $high
    foreach bit [lrange $bits 1 end] {
        if {$bit == $low - 1} { set low $bit; continue }
        lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
        set high $bit
        set low  $bit
    }
    lappend ranges [expr {$high == $low ? $high : "$high:$low"}]
    return "\[[join $ranges ,]\]"
}

# ---------------------------------------------------------------
# Clock and port timing at one corner
# ---------------------------------------------------------------
if {$corner ne ""} {
    read_views $::env(MACROS) $corner
    read_db $out/9_final.odb
    set block [ord::get_db_block]
    if {[$block getName] ne $design} {
        utl::error CHK 1 "$out/9_final.odb holds [$block getName], not $design"
    }
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # The sign-off run's extraction of the corner where that run is given,
    # since the port budgets are judged on it, else the flow's own
    if {[info exists ::env(FIGURES_SIGNOFF)] && $::env(FIGURES_SIGNOFF) ne ""} {
        regexp {sg13g2_stdcell_(.*)\.lib$} [file tail $cell_lib($corner)] -> corner_name
        read_spef $::env(FIGURES_SIGNOFF)/parasitics/$corner_name.spef
        set parasitics "the sign-off run"
    } else {
        read_spef $out/9_final.spef
        set parasitics "the flow's final step"
    }

    # Partitions are the blocks whose views carry their own clock latency.
    set partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set latency [file dirname [dict get [macro_views [$master getName]] lef]]/[$master getName]_latency_$corner.txt
        if {[file exists $latency]} { lappend partitions [list [$inst getName] $latency] }
    }

    set channel [open $figures/clocks_$corner.tcl w]
    puts $channel [list set figure(parasitics) $parasitics]
    foreach clock {clk_dsp clk_fh clk_ring} {
        if {![llength [get_clocks -quiet $clock]]} continue
        puts $channel [list set figure($clock,mean) [ns [mean_clock_arrival $clock]]]

        # Late arrivals at the level's own flops, as the clock-tree report reads them
        set own {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
            lappend own [get_property $pin arrival_max_rise]
        }
        set low  [tcl::mathfunc::min {*}$own]
        set high [tcl::mathfunc::max {*}$own]
        puts $channel [list set figure($clock,own) [list [ns $low] [ns $high] [llength $own]]]

        # Partition flops from the port arrival and the partition's own tree
        set ports {}
        foreach partition $partitions {
            lassign $partition name latency
            set pin [get_pins -quiet $name/$clock]
            if {![llength $pin]} continue
            set file [open $latency]
            foreach line [split [string trim [read $file]] \n] {
                if {[lindex $line 0] eq $clock} { lassign $line - - inner_min - inner_max }
            }
            close $file
            set port [get_property $pin arrival_max_rise]
            lappend ports $port
            set low  [expr {min($low, $port + $inner_min)}]
            set high [expr {max($high, $port + $inner_max)}]
        }
        if {[llength $ports]} {
            puts $channel [list set figure($clock,ports) \
                [list [ns [tcl::mathfunc::min {*}$ports]] [ns [tcl::mathfunc::max {*}$ports]]]]
        }
        puts $channel [list set figure($clock,all) [list [ns $low] [ns $high]]]
    }

    # Ports by bus: the times at the pin after the clock pin edge. An input
    # path starts at the time the budget allows the outside, and an output
    # path ends at the time the data is valid.
    set buses {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {[string match scan_* $name] || [string match rst_* $name]} continue
        lassign [bus_of $name] bus
        set input [expr {[get_property $port direction] eq "input"}]
        foreach delay {max min} {
            set ends [find_timing_paths -through $port -path_delay $delay]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set points [get_property $end points]
            set point [lindex $points [expr {$input ? 0 : "end"}]]
            set clock [get_name [get_property $end [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
            lappend times($bus,$delay) [get_property $point arrival]
            lappend slacks($bus,$delay) [get_property $end slack]
            set clocks($bus) $clock
        }
        set directions($bus) [expr {$input ? "in" : "out"}]
        if {$bus ni $buses} { lappend buses $bus }
    }
    foreach bus $buses {
        if {![info exists times($bus,max)]} continue
        puts $channel [list set figure(port,$bus) [list $clocks($bus) $directions($bus) \
            [ns [tcl::mathfunc::min {*}$times($bus,min)]] [ns [tcl::mathfunc::max {*}$times($bus,max)]] \
            [ns [tcl::mathfunc::min {*}$slacks($bus,max)]] [ns [tcl::mathfunc::min {*}$slacks($bus,min)]]]]
    }
    close $channel
    exit
}

# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------
set run $::env(FIGURES_RUN)
set rst $::env(FIGURES_RST)
read_views $::env(MACROS) slow
read_db $out/9_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    utl::error CHK 1 "$out/9_final.odb holds [$block getName], not $design"
}
foreach part_corner {slow fast} {
    source $figures/clocks_$part_corner.tcl
    array set at_$part_corner [array get figure]
    array unset figure
}

# A simple table, its columns as wide as their longest entry; the first
# row is the header.
set text {}
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set length [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    set count 0
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
        if {[incr count] == 1} { lappend lines $rule }
    }
    lappend lines $rule
    lappend ::text {*}$lines ""
}

proc paragraph {sentences} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $sentences] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend ::text {*}$lines $line ""
}

proc part {name sentences} {
    lappend ::text ".. part $name" ""
    paragraph $sentences
}

proc end_part {} {
    lappend ::text ".. end of part" ""
}

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set box [$block getDieArea]
set width  [$box dx]
set height [$box dy]
set vertices {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set vertex [list [$point x] [$point y]]
    if {$vertex ne [lindex $vertices 0]} { lappend vertices $vertex }
}

# Twice the signed area: positive for a counter-clockwise outline
set area 0
foreach this $vertices next [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    set area [expr {$area + [lindex $this 0] * [lindex $next 1] - [lindex $next 0] * [lindex $this 1]}]
}
set clockwise [expr {$area < 0}]
set area [expr {abs($area) / 2.0}]

# The notch spans from the one inner corner to the box corner that the
# outline lacks.
set notch "none"
set corners [list [list [$box xMin] [$box yMin]] [list [$box xMin] [$box yMax]] \
    [list [$box xMax] [$box yMax]] [list [$box xMax] [$box yMin]]]
foreach box_corner $corners {
    if {$box_corner in $vertices} continue
    foreach vertex $vertices {
        if {[lindex $vertex 0] in [list [$box xMin] [$box xMax]]} continue
        if {[lindex $vertex 1] in [list [$box yMin] [$box yMax]]} continue
        set notch "[um [expr {min([lindex $vertex 0], [lindex $box_corner 0])}]],\
            [um [expr {min([lindex $vertex 1], [lindex $box_corner 1])}]] to\
            [um [expr {max([lindex $vertex 0], [lindex $box_corner 0])}]],\
            [um [expr {max([lindex $vertex 1], [lindex $box_corner 1])}]]"
    }
}

part outline "The outline of $design in $run is given in the following table\
    (um, origin at the south-west corner)."
table [list \
    {Quantity Value} \
    [list "Bounding box" "[um $width] x [um $height]"] \
    [list "Ratio" [format %.3f [expr {double($width) / $height}]]] \
    [list "Notch" [regsub -all {\s+} $notch " "]] \
    [list "Area" "[format %.3f [expr {$area / 1e12}]] mm2"]]
end_part

# ---------------------------------------------------------------
# Pins by edge
# ---------------------------------------------------------------
# Each edge is named by the way it faces. An edge inside the bounding
# box is a side of the notch, named from the notch.
set opposite {north south south north east west west east}
set edges {}
foreach this $vertices next [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$clockwise} { set normal [list [expr {-$dy}] $dx] } else { set normal [list $dy [expr {-$dx}]] }
    lassign $normal nx ny
    set facing [expr {$nx > 0 ? "east" : $nx < 0 ? "west" : $ny > 0 ? "north" : "south"}]
    set outer [expr {($dx == 0 && $x0 in [list [$box xMin] [$box xMax]]) || ($dy == 0 && $y0 in [list [$box yMin] [$box yMax]])}]
    set name [expr {$outer ? $facing : "notch [dict get $opposite $facing]"}]
    lappend edges [list $name [expr {$dx == 0}] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

proc edge_of {pin_box} {
    foreach edge $::edges {
        lassign $edge name vertical x0 y0 x1 y1
        if {$vertical && [$pin_box xMin] <= $x0 && [$pin_box xMax] >= $x0 \
                && [$pin_box yMax] >= $y0 && [$pin_box yMin] <= $y1} {
            return [list $name [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        }
        if {!$vertical && [$pin_box yMin] <= $y0 && [$pin_box yMax] >= $y0 \
                && [$pin_box xMax] >= $x0 && [$pin_box xMin] <= $x1} {
            return [list $name [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
    }
    return [list inside 0]
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [bus_of [$bterm getName]] bus bit
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lassign [edge_of $pin_box] edge place
            lappend pins [list $edge $bus [[$pin_box getTechLayer] getName] $place $bit]
        }
    }
}

# A bus is split into groups where its pins lie more than 100 um apart,
# so that pins under different partitions show apart.
set gap 100000
set groups {}
foreach pin [lsort -integer -index 3 $pins] {
    lassign $pin edge bus layer place bit
    set key [list $edge $bus $layer]
    if {[info exists last($key)] && $place - [lindex $groups $last($key) 4] <= $gap} {
        set group [lindex $groups $last($key)]
        lset group 4 $place
        lset group 5 [concat [lindex $group 5] [list $bit]]
        lset groups $last($key) $group
    } else {
        set last($key) [llength $groups]
        lappend groups [list $edge $bus $layer $place $place [list $bit]]
    }
}

set order {south east north west {notch south} {notch west} {notch north} {notch east} inside}
set rows [list {Edge Pins Bits Layer From To}]
foreach edge $order {
    foreach group [lsort -integer -index 3 $groups] {
        lassign $group group_edge bus layer from to bits
        if {$group_edge ne $edge} continue
        lappend rows [list $edge "$bus[bit_ranges $bits]" [llength $bits] $layer [um $from] [um $to]]
    }
}
part pins "The signal pins of $design in $run are given in the following table\
    by edge. From and to are the pin centres along the edge (um), x on a\
    horizontal edge and y on a vertical one."
table $rows
end_part

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------
set layers_of {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    set key "[um [$shape xMin]], [um [$shape yMin]] to [um [$shape xMax]], [um [$shape yMax]]"
    dict lappend layers_of $key [[$shape getTechLayer] getName]
}
set rows [list {Box Layers}]
dict for {key names} $layers_of {
    set routing [lmap layer [[ord::get_db_tech] getLayers] {
        expr {[$layer getName] in $names && [$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
    lappend rows [list $key "[llength $names] layers (routing [lindex $routing 0] to [lindex $routing end])"]
}
part keepouts "The routing obstructions that $design in $run declares are given in\
    the following table (um)."
if {[llength $rows] == 1} { lappend rows {none ""} }
table $rows
end_part

# ---------------------------------------------------------------
# TopMetal2 straps
# ---------------------------------------------------------------
# TM2.bR of the kit: 5 um between lines where one is wider than 5 um and
# they run side by side for more than 50 um
set wide_line 5000
set wide_space 5000
set wide_run 50000

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [[$strap getTechLayer] getName] ne "TopMetal2"} continue
            set horizontal [expr {[$strap getDX] >= [$strap getDY]}]
            lappend straps [list [$net getName] $horizontal [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
        }
    }
}

# Neighbours are lines of one direction whose runs overlap.
set narrowest ""
set wide 0
set close 0
foreach first $straps {
    lassign $first net horizontal x0 y0 x1 y1
    set line_width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    if {$line_width > $wide_line} { incr wide }
    foreach second $straps {
        lassign $second other other_horizontal u0 v0 u1 v1
        if {$second eq $first || $other_horizontal != $horizontal} continue
        if {$horizontal} {
            set run_length [expr {min($x1, $u1) - max($x0, $u0)}]
            set space [expr {$v0 - $y1}]
        } else {
            set run_length [expr {min($y1, $v1) - max($y0, $v0)}]
            set space [expr {$u0 - $x1}]
        }
        if {$run_length <= 0 || $space < 0} continue
        if {$narrowest eq "" || $space < [lindex $narrowest 0]} {
            set narrowest [list $space $net [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}] \
                $other [expr {$horizontal ? ($v0 + $v1) / 2 : ($u0 + $u1) / 2}] $run_length]
        }
        set either_wide [expr {max($line_width, $horizontal ? $v1 - $v0 : $u1 - $u0) > $wide_line}]
        if {$either_wide && $run_length > $wide_run && $space < $wide_space} { incr close }
    }
}

set rows [list {Net Lines Direction Width Lowest Highest Pitch}]
foreach net [lsort -unique [lmap strap $straps {lindex $strap 0}]] {
    set mine [lmap strap $straps {expr {[lindex $strap 0] eq $net ? $strap : [continue]}}]
    set horizontal [lindex $mine 0 1]
    set widths [lsort -unique [lmap strap $mine {expr {$horizontal ? [lindex $strap 5] - [lindex $strap 3] : [lindex $strap 4] - [lindex $strap 2]}}]]
    set centres [lsort -integer -unique [lmap strap $mine {expr {$horizontal ? ([lindex $strap 3] + [lindex $strap 5]) / 2 : ([lindex $strap 2] + [lindex $strap 4]) / 2}}]]
    array unset pitches
    foreach this [lrange $centres 0 end-1] next [lrange $centres 1 end] { incr pitches([expr {$next - $this}]) }
    set pitch ""
    if {[array size pitches]} {
        set pitch [um [lindex [lsort -integer -index 1 -decreasing [lmap {step count} [array get pitches] {list $step $count}]] 0 0]]
    }
    lappend rows [list $net [llength $mine] [expr {$horizontal ? "horizontal" : "vertical"}] \
        [join [lmap value $widths {um $value}] ", "] [um [lindex $centres 0]] [um [lindex $centres end]] \
        $pitch]
}
part straps "The TopMetal2 supply lines of $design in $run, which are also its\
    supply pins, are given in the following table. Lowest and highest are the\
    outermost centre lines, and the pitch is the most frequent distance\
    between centre lines of one net (um)."
table $rows
paragraph "The spacing of the TopMetal2 lines, measured against TM2.bR, is given\
    in the following table."
set rows [list {Quantity Value}]
if {$narrowest ne ""} {
    lassign $narrowest space net place other other_place run_length
    lappend rows [list "Narrowest gap between neighbours" \
        "[um $space] um, $net at [um $place] to $other at [um $other_place] (centres), over [um $run_length] um"]
}
lappend rows [list "Lines wider than [um $wide_line] um" $wide]
lappend rows [list "Pairs under TM2.bR closer than [um $wide_space] um" $close]
table $rows
end_part

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
proc corner_range {key} {
    set cells {}
    foreach part_corner {slow fast} {
        upvar #0 at_$part_corner at
        if {![info exists at($key)]} { lappend cells "" ; continue }
        lassign $at($key) low high
        if {$high eq ""} { lappend cells $low } else { lappend cells "$low to $high" }
    }
    return $cells
}

proc corner_values {script} {
    set cells {}
    foreach part_corner {slow fast} {
        upvar #0 at_$part_corner at
        lappend cells [eval $script]
    }
    return $cells
}

set rows [list {Figure "slow (ns)" "fast (ns)"}]
lappend rows [list "clk_dsp mean arrival at the registers" {*}[corner_range clk_dsp,mean]]
lappend rows [list "clk_dsp at the level's own flops" {*}[corner_range clk_dsp,own]]
if {[info exists at_slow(clk_dsp,ports)]} {
    lappend rows [list "clk_dsp at the partition clock ports" {*}[corner_range clk_dsp,ports]]
    lappend rows [list "clk_dsp port spread" {*}[corner_values {ns [expr {[lindex $at(clk_dsp,ports) 1] - [lindex $at(clk_dsp,ports) 0]}]}]]
}
lappend rows [list "clk_dsp at every flop" {*}[corner_range clk_dsp,all]]
lappend rows [list "clk_dsp insertion" {*}[corner_values {lindex $at(clk_dsp,all) 1}]]
lappend rows [list "clk_dsp skew over every flop" {*}[corner_values {ns [expr {[lindex $at(clk_dsp,all) 1] - [lindex $at(clk_dsp,all) 0]}]}]]
set dac_buses [lsort [lmap key [array names at_slow port,dac*] {string range $key 5 end}]]
lappend rows [list "DAC data valid after the clk_dsp pin edge" \
    {*}[corner_values {ns [tcl::mathfunc::max {*}[lmap bus $::dac_buses {lindex $at(port,$bus) 3}]]}]]
lappend rows [list "DAC data held after the clk_dsp pin edge" \
    {*}[corner_values {ns [tcl::mathfunc::min {*}[lmap bus $::dac_buses {lindex $at(port,$bus) 2}]]}]]
foreach clock {clk_fh clk_ring} {
    if {![info exists at_slow($clock,mean)]} continue
    lappend rows [list "$clock mean arrival at the registers" {*}[corner_range $clock,mean]]
    lappend rows [list "$clock at every flop" {*}[corner_range $clock,all]]
}
part clocks "The clock figures of $design in $run are given in the following\
    table, in ns after the edge at the clock pin, with the extracted\
    parasitics of $at_slow(parasitics). Flop arrivals are late arrivals with\
    the 5% derate, and partition flops count from their port with the\
    partition's own tree."
table $rows
end_part

# ---------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------
set rows [list {Ports Clock Dir "slow (ns)" "fast (ns)" "Setup slack" "Hold slack"}]
foreach key [lsort -dictionary [array names at_slow port,*]] {
    set bus [string range $key 5 end]
    lassign $at_slow($key) clock direction
    set windows {}
    set setup {}
    set hold {}
    foreach part_corner {slow fast} {
        lassign [set at_${part_corner}($key)] - - early late setup_slack hold_slack
        lappend windows "$early to $late"
        lappend setup $setup_slack
        lappend hold $hold_slack
    }
    lappend rows [list $bus $clock $direction {*}$windows \
        [ns [tcl::mathfunc::min {*}$setup]] [ns [tcl::mathfunc::min {*}$hold]]]
}
part ports "The port timing of $design in $run is given in the following table.\
    Each window runs from the earliest change to the latest valid time of\
    the data at the pin, in ns after the edge at the clock pin. For an input\
    it is what the budget allows the outside, and for an output what the\
    block delivers. Slacks are the worst of both corners, with the\
    parasitics of the clock figures."
table $rows
end_part

# ---------------------------------------------------------------
# Document
# ---------------------------------------------------------------
set channel [open $rst w]
puts $channel ".. ---------------------------------------------------------------"
puts $channel ".. [file tail $rst]"
puts $channel ".. Layout and clock figures for the integration notes"
puts $channel ".. ---------------------------------------------------------------"
puts $channel ".. Generated by scripts/integration_figures.tcl from $run; not edited by hand."
puts $channel ""
puts -nonewline $channel [join $text \n]
close $channel
