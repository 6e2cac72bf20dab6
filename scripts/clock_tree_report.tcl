# ---------------------------------------------------------------
# clock_tree_report.tcl
# clk_dsp tree of a routed level against its targets
# ---------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set out    $::env(BUILD_DIR)/$design
set views  $::env(BUILD_DIR)/duc_antenna/abstract
if {[info exists ::env(PARTITION_LATENCY_DIR)]} { set views $::env(PARTITION_LATENCY_DIR) }

# Targets
set max_insertion  5.1
set max_skew       0.8
set max_port_range 0.25
set min_gated      90.0

read_views $::env(MACROS) $corner
read_db $out/9_final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $out/9_final.spef
set block [ord::get_db_block]

set failures {}
proc judge {ok text} {
    if {!$ok} { lappend ::failures $text }
    puts [format "  %-6s %s" [expr {$ok ? "met" : "MISSED"}] $text]
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [format "(%7.1f, %7.1f)" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Enable slack of a gate: the worst setup path into its GATE pin
proc enable_slack {gate} {
    set paths [find_timing_paths -to [get_pins [$gate getName]/GATE] -path_delay max]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

puts "clk_dsp tree of $design at $corner (late arrivals, ns from the clk_dsp pin)"
puts ""

# ---------------------------------------------------------------
# Sinks by the gate above them
# ---------------------------------------------------------------
# Each flop is traced up through buffers to the first gate or the pin.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

array set gate_above {}
proc gate_of {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::gate_above([$net getName])]} {
            set found $::gate_above([$net getName])
            break
        }
        lappend path [$net getName]
        set driver [driver_of $net]
        if {$driver eq ""} { set found pin; break }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { set found [$inst getName]; break }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set found pin; break }
        set net [$input getNet]
    }
    foreach name $path { set ::gate_above($name) $found }
    return $found
}

set sinks {}
set gated 0
set ungated 0
foreach pin [all_registers -clock_pins -clock clk_dsp] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set gate [gate_of $iterm]
    if {$gate eq "pin"} { incr ungated } else { incr gated }
    lappend sinks [list [get_full_name $pin] [arrival [get_full_name $pin]] $gate]
}
set arrivals [lsort -real [lmap sink $sinks {lindex $sink 1}]]
set low  [lindex $arrivals 0]
set high [lindex $arrivals end]

# ---------------------------------------------------------------
# Trunk and regional gates
# ---------------------------------------------------------------
puts "1 Trunk"
set net [[$block findBTerm clk_dsp] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm X] eq "NULL"} break
    puts [format "  %-32s %-16s %s  in %6.3f  out %6.3f" [$inst getName] [[$inst getMaster] getName] \
        [place_of $inst] [arrival [$inst getName]/A] [arrival [$inst getName]/X]]
    set net [[$inst findITerm X] getNet]
}
puts ""

puts "2 Regional gates"
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set name [$gate getName]
    set slack [enable_slack $gate]
    set count 0
    foreach sink $sinks { if {[lindex $sink 2] eq $name} { incr count } }
    puts [format "  %-40s %s  clock %6.3f  gated %6.3f  flops %5d  enable slack %s" $name [place_of $gate] \
        [arrival $name/CLK] [arrival $name/GCLK] $count [expr {$slack eq "" ? "none" : [format %.3f $slack]}]]
    judge [expr {$slack ne "" && $slack >= 0}] "enable path of $name closes"
}
puts ""

# ---------------------------------------------------------------
# Partition ports
# ---------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "duc_antenna"} { lappend partitions $inst }
}
if {[llength $partitions]} {
    set channel [open $views/duc_antenna_latency_$corner.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line clock count inner_min inner_mean inner_max
        if {$clock eq "clk_dsp"} break
    }
    close $channel

    puts "3 Partition ports (partition tree [format "%.3f to %.3f" $inner_min $inner_max] ns, $count flops each)"
    set ports {}
    foreach partition [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
        set port [arrival [$partition getName]/clk_dsp]
        lappend ports $port
        puts [format "  %-12s port %6.3f  flops %6.3f to %6.3f" [$partition getName] $port \
            [expr {$port + $inner_min}] [expr {$port + $inner_max}]]
        set low  [expr {min($low, $port + $inner_min)}]
        set high [expr {max($high, $port + $inner_max)}]
        incr gated $count
    }
    set port_range [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
    judge [expr {$port_range <= $max_port_range}] [format "port arrivals within %.3f ns (limit %.2f)" $port_range $max_port_range]
    puts ""
}

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------
puts "4 Targets"
puts [format "  own flops %6.3f to %6.3f ns, %d gated and %d ungated" [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[llength $sinks] - $ungated}] $ungated]
judge [expr {$high - $low <= $max_skew}] [format "skew %.3f ns over all clk_dsp flops (limit %.1f)" [expr {$high - $low}] $max_skew]

# Insertion and the gated share are judged over the whole design, at the
# top, where every partition flop sits behind an antenna gate.
if {[llength $partitions]} {
    judge [expr {$high <= $max_insertion}] [format "insertion %.3f ns (limit %.1f)" $high $max_insertion]
    set share [expr {100.0 * $gated / ($gated + $ungated)}]
    judge [expr {$share >= $min_gated}] [format "gated share %.1f%% (limit %.0f%%)" $share $min_gated]
}

if {[llength $failures]} {
    puts "\nclock tree of $design at $corner: [llength $failures] targets missed"
    exit 1
}
puts "\nclock tree of $design at $corner: every target met"
