# ---------------------------------------------------------------
# clock_tree_report.tcl
# clk_dsp tree of a routed level against its targets
# ---------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode   func
if {[info exists ::env(CLOCK_MODE)]} { set mode $::env(CLOCK_MODE) }
set sections {figures slew}
if {[info exists ::env(CLOCK_SECTIONS)]} { set sections $::env(CLOCK_SECTIONS) }
set out    $::env(BUILD_DIR)/$design

# The partition's own reports give its gates and flop arrivals to the
# top; PARTITION_LATENCY_DIR is the former name of PARTITION_REPORT_DIR.
set partition_reports $::env(BUILD_DIR)/duc_antenna/reports
if {[info exists ::env(PARTITION_LATENCY_DIR)]} { set partition_reports $::env(PARTITION_LATENCY_DIR) }
if {[info exists ::env(PARTITION_REPORT_DIR)]} { set partition_reports $::env(PARTITION_REPORT_DIR) }

# Targets
set max_insertion  5.1
set max_skew       0.8
set max_port_range 0.25
set min_gated      90.0
set typical_slew   0.150

set gate_cell      sg13g2_slgcp_1
set partition_cell duc_antenna
set figures [expr {"figures" in $sections && $corner in {slow fast} && $mode eq "func"}]

set failures {}
proc judge {ok text} {
    if {!$ok} { lappend ::failures $text }
    puts [format "  %-6s %s" [expr {$ok ? "met" : "MISSED"}] $text]
}

# A section that stops is a miss, and the report goes on to its end.
proc section {title body} {
    puts "\n$title"
    if {[catch {uplevel #0 $body} error]} { judge 0 "$title could not run: $error" }
}

proc finish {} {
    global design corner mode failures
    puts ""
    if {[llength $failures]} {
        puts "clock tree of $design at $corner, mode $mode: [llength $failures] targets missed"
        foreach failure $failures { puts "  MISSED $failure" }
        exit 1
    }
    puts "clock tree of $design at $corner, mode $mode: every target met"
    exit 0
}

# A partition's clock pin is driven by the top's trunk, not by the
# driver of its own SDC, so its figures can count from an ideal pin.
set drive "the SDC's drivers"
if {[info exists ::env(CLOCK_PIN_DRIVE)] && $::env(CLOCK_PIN_DRIVE) eq "ideal"} {
    set drive "ideal clock pins"
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set sources [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
        set ports [lmap port [lindex $args end] {expr {[get_name $port] in $sources ? [continue] : $port}}]
        if {[llength $ports]} { sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports }
    }
}

if {[catch {
    read_views $::env(MACROS) $corner
    read_db $out/9_final.odb
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set spef $out/9_final_$corner.spef
    if {![file exists $spef]} { set spef $out/9_final.spef }
    read_spef $spef
} error]} {
    puts "clock tree of $design at $corner, mode $mode"
    judge 0 "routed level could not be read: $error"
    finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "clk_dsp tree of $design at $corner, mode $mode (late arrivals, ns from the clk_dsp pin, $drive, [file tail $spef])"

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc slew {pin} {
    return [get_property [get_pins $pin] slew_max]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [format "(%7.1f, %7.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc by_name {list} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $list]
}

proc range_of {values} {
    set values [lsort -real $values]
    return [list [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# Each clock's tree is traced from its pin through buffers and gates.
# Every instance the flow names clk_dsp_<branch>_<kind>_<index> or
# clk_dsp_<kind>_<index> is kept with its kind, and each sink with the
# nearest such instance and gate above it. Delay cells that the flow
# adds to a branch carry longer names and count as plain buffers.
proc flow_name {name} {
    if {[regexp {^clk_dsp_(?:([a-z]+[0-9]+)_)?([a-z]+)_([0-9]+)$} $name -> branch kind index]} {
        return [list $branch $kind $index]
    }
    return ""
}

proc trace_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on the $port pin" }
    set pins [list [list $port port]]
    set sinks {}
    set named {}
    set gates {}
    set queue [list [list [$bterm getNet] "" "" ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net above gate region
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            set pin $name/[[$iterm getMTerm] getName]
            set output [$inst findITerm GCLK]
            set class gate
            if {[$master getName] ne $::gate_cell} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} { set output [$inst findITerm Y] }
                set class buffer
            }
            if {$class ne "gate" && ([$master isBlock] || [$master isSequential] || $output eq "NULL")} {
                lappend pins [list $pin "clock pin"]
                set kind [expr {[$master isBlock] ? "macro" : [$master isSequential] ? "flop" : "other"}]
                lappend sinks [list $pin $above $gate $region $kind]
                continue
            }
            lappend pins [list $pin $class]
            if {[$output getNet] eq "NULL"} continue
            lappend pins [list $name/[[$output getMTerm] getName] $class]
            set next_above $above
            set next_gate $gate
            set next_region $region
            if {$class eq "gate"} {
                lappend gates $inst
                set next_gate $name
                set next_region $name
            }
            set parts [flow_name $name]
            if {$parts ne ""} {
                lappend named [concat [list $inst] $parts]
                set next_above $name
                set next_region [expr {[lindex $parts 0] ne "" ? [lindex $parts 0] : [lindex $parts 1]}]
            }
            lappend queue [list [$output getNet] $next_above $next_gate $next_region]
        }
    }
    return [dict create pins $pins sinks $sinks named $named gates $gates]
}

set trees {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[catch {dict set trees $clock [trace_tree [get_name [lindex [get_property [get_clocks $clock] sources] 0]]]} error]} {
        judge 0 "$clock tree could not be traced: $error"
    }
}
if {![dict exists $trees clk_dsp]} {
    judge 0 "no clk_dsp tree"
    finish
}
set tree [dict get $trees clk_dsp]

# Flops of this level, with the partitions apart. Spare flops are sinks
# like any other and are marked only to be counted.
set flops {}
set partitions {}
if {[catch {
    foreach sink [dict get $tree sinks] {
        lassign $sink pin above gate region kind
        set inst [$block findInst [lindex [split $pin /] 0]]
        if {$kind eq "macro" && [[$inst getMaster] getName] eq $partition_cell} { lappend partitions $inst }
        if {$kind ne "flop"} continue
        lappend flops [list $pin [arrival $pin] $above $gate $region [string match spare_* [$inst getName]]]
    }
} error]} {
    judge 0 "clk_dsp sinks could not be timed: $error"
}
set partitions [by_name $partitions]

# ---------------------------------------------------------------
# Figures of the slow and fast corners
# ---------------------------------------------------------------
if {$figures} {
    section "1 Trunk" {
        set trunk {}
        foreach entry [dict get $tree named] {
            lassign $entry inst branch kind index
            if {$kind in {trunk drive}} { lappend trunk [list $branch $kind $index $inst] }
        }
        if {![llength $trunk]} {
            puts "  no instance named by the flow at this level"
        }
        set previous ""
        foreach entry [lsort -dictionary -index 0 [lsort -index 1 [lsort -integer -index 2 $trunk]]] {
            lassign $entry branch kind index inst
            set name [$inst getName]
            if {"$branch $kind" ne $previous} { puts "  [string trim "$branch $kind"]" }
            set previous "$branch $kind"
            puts [format "    %-30s %-16s %s  in %6.3f  out %6.3f  slew %5.3f" $name [[$inst getMaster] getName] \
                [place_of $inst] [arrival $name/A] [arrival $name/X] [slew $name/X]]
        }
    }

    section "2 Clock gates" {
        if {![llength [dict get $tree gates]]} { judge 0 "no clock gate on the clk_dsp tree" }
        foreach gate [by_name [dict get $tree gates]] {
            set name [$gate getName]
            set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max]
            set slack ""
            set shown none
            if {[llength $paths]} {
                set slack [get_property [lindex $paths 0] slack]
                set shown [format %.3f $slack]
            }
            set count [llength [lsearch -all -exact -index 3 $flops $name]]
            puts [format "  %-40s %s  clock %6.3f  gated %6.3f  flops %5d  enable slack %s" [string map {\\ ""} $name] \
                [place_of $gate] [arrival $name/CLK] [arrival $name/GCLK] $count $shown]
            judge [expr {$slack ne "" && $slack >= 0}] "enable path of [string map {\\ ""} $name] closes"
        }
    }

    # The partitions' carrier gates and flops, from their own report at
    # this corner, moved by each copy's port arrival
    if {[llength $partitions]} {
        section "2a Carrier gates in the partitions" {
            set report $partition_reports/clock_tree_$corner.txt
            if {![file readable $report]} { error "$report is missing" }
            set channel [open $report]
            set lines [split [read $channel] \n]
            close $channel
            if {[lsearch -regexp $lines "^clk_dsp tree of $partition_cell at $corner, mode func "] < 0} {
                error "$report is no func report of $partition_cell at $corner"
            }
            # The regions are kept only once the whole report has been read,
            # so that the targets are never judged on part of the block.
            set inner_gates {}
            set regions {}
            foreach line $lines {
                if {[regexp {^  (\S+)\s+\(\s*\S+,\s*\S+\)\s+clock\s+(\S+)\s+gated\s+(\S+)\s+flops\s+(\d+)\s+enable slack\s+(\S+)$} \
                        $line -> name clock gated count slack]} {
                    lappend inner_gates [list $name $clock $gated $count $slack]
                }
                if {[regexp {^  (\S+)\s+(\S+)\s+flops\s+(\d+)\s+arrival\s+(\S+) to\s+(\S+)\s+mean\s+(\S+)} \
                        $line -> level region count least most mean] && $level eq $partition_cell} {
                    if {![regexp {\s+spare\s+(\d+)$} $line -> spares]} {
                        error "$report gives no spare flop count for region $region"
                    }
                    lappend regions [list $region $count $least $most $mean $spares]
                }
            }
            if {![llength $inner_gates]} { error "$report lists no carrier gate" }
            if {![llength $regions]} { error "$report lists no flop region" }
            set inner_regions $regions
            foreach partition $partitions {
                set port [arrival [$partition getName]/clk_dsp]
                foreach entry $inner_gates {
                    lassign $entry name clock gated count slack
                    puts [format "  %-40s clock %6.3f  gated %6.3f  flops %5d  enable slack %s" \
                        [$partition getName]/$name [expr {$port + $clock}] [expr {$port + $gated}] $count $slack]
                }
            }
        }
    }

    section "3 Taps and branches" {
        set taps {}
        foreach entry [dict get $tree named] {
            lassign $entry inst branch kind index
            if {$kind ni {trunk drive}} { lappend taps [list $branch $kind $index $inst] }
        }
        if {![llength $taps]} {
            puts "  no instance named by the flow at this level"
        }
        foreach entry [lsort -dictionary -index 0 [lsort -index 1 [lsort -integer -index 2 $taps]]] {
            lassign $entry branch kind index inst
            set name [$inst getName]
            set below [lmap flop [lsearch -all -inline -exact -index 2 $flops $name] {lindex $flop 1}]
            set spread "no flops"
            if {[llength $below]} {
                lassign [range_of $below] count least most
                set spread [format "flops %4d at %6.3f to %6.3f" $count $least $most]
            }
            puts [format "  %-32s %s  out %6.3f  slew %5.3f  %s" $name [place_of $inst] [arrival $name/X] \
                [slew $name/X] $spread]
        }
    }

    if {[llength $partitions]} {
        section "4 Partition ports" {
            set ports {}
            foreach partition $partitions {
                set port [arrival [$partition getName]/clk_dsp]
                lappend ports $port
                puts [format "  %-12s %s  port %6.3f  slew %5.3f" [$partition getName] [place_of $partition] $port \
                    [slew [$partition getName]/clk_dsp]]
            }
            set port_range [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
            judge [expr {$port_range <= $max_port_range}] \
                [format "port arrivals within %.3f ns (limit %.2f)" $port_range $max_port_range]
        }
    }

    section "5 Flop arrivals by level and region" {
        set all {}
        set gated_count 0
        set total_count 0
        set spare_count 0
        foreach region [lsort -dictionary -unique [lmap flop $flops {lindex $flop 4}]] {
            set members [lsearch -all -inline -exact -index 4 $flops $region]
            set arrivals [lmap flop $members {lindex $flop 1}]
            lassign [range_of $arrivals] count least most mean
            set label [expr {$region eq "" ? "ungated" : $region}]
            set spares [llength [lsearch -all -exact -index 5 $members 1]]
            puts [format "  %-12s %-28s flops %5d  arrival %6.3f to %6.3f  mean %6.3f  spread %5.3f  spare %d" \
                $design $label $count $least $most $mean [expr {$most - $least}] $spares]
            lappend all $least $most
            incr total_count $count
            incr spare_count $spares
            foreach flop $members { if {[lindex $flop 3] ne ""} { incr gated_count } }
        }
        if {![llength $flops]} { judge 0 "no clk_dsp flop at this level" }
        foreach partition $partitions {
            if {![info exists inner_regions]} { error "partition regions unknown" }
            set port [arrival [$partition getName]/clk_dsp]
            foreach entry $inner_regions {
                lassign $entry region count least most mean spares
                puts [format "  %-12s %-28s flops %5d  arrival %6.3f to %6.3f  mean %6.3f  spread %5.3f  spare %d" \
                    $partition_cell [$partition getName]/$region $count [expr {$port + $least}] \
                    [expr {$port + $most}] [expr {$port + $mean}] [expr {$most - $least}] $spares]
                lappend all [expr {$port + $least}] [expr {$port + $most}]
                incr total_count $count
                incr gated_count $count
                incr spare_count $spares
            }
        }
    }

    section "6 Targets" {
        if {[llength $partitions] && ![info exists inner_regions]} {
            error "without the partitions' flops, skew, insertion and the gated share are not judged"
        }
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        judge [expr {$high - $low <= $max_skew}] \
            [format "skew %.3f ns over all clk_dsp flops, %.3f to %.3f (limit %.1f)" [expr {$high - $low}] $low $high $max_skew]

        # Insertion and the gated share are judged at the top, over the
        # whole block, where every partition flop sits behind an antenna gate.
        # Spare flops count as the sinks they are, those on the top's
        # ungated trunks against the share.
        if {[llength $partitions]} {
            judge [expr {$high <= $max_insertion}] [format "insertion %.3f ns (limit %.1f)" $high $max_insertion]
            set share [expr {100.0 * $gated_count / $total_count}]
            judge [expr {$share >= $min_gated}] [format "gated share %.1f%% of %d flops, %d spare flops counted (limit %.0f%%)" \
                $share $total_count $spare_count $min_gated]
        } else {
            puts [format "  %d of the %d clk_dsp flops are spare" $spare_count $total_count]
        }
    }
}

# ---------------------------------------------------------------
# Slew at every pin of each tree
# ---------------------------------------------------------------
# Sign-off judges clock-pin slew at the typical corner. At the others
# the SDC's clock-path limit binds where it sets one; otherwise the
# Liberty's own limit of each pin does, as the timer checks it.
if {"slew" in $sections} {
    section "7 Slew at $corner, mode $mode" {
        close [file tempfile sdc_file clock_tree.sdc]
        write_sdc $sdc_file
        set channel [open $sdc_file]
        set constraints [read $channel]
        close $channel
        file delete $sdc_file

        set liberty_over {}
        tee -variable checks { report_check_types -max_slew -violators -digits 4 -max_count 1000000 }
        foreach line [split $checks \n] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
                dict set liberty_over $pin [list $value $limit]
            } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit|-+)} [string trim $line]]} {
                error "unparsed line of report_check_types: $line"
            }
        }

        dict for {clock clock_tree} $trees {
            set limit ""
            set source "the Liberty limit of each pin (the SDC sets no clock-path max transition for $clock)"
            set pattern [format {set_max_transition(?: -\S+)* -clock_path (?:-\S+ )*([0-9.]+) \[get_clocks \{%s\}\]} $clock]
            if {[regexp $pattern $constraints -> value]} {
                set limit $value
                set source [format "%.3f ns, the SDC's clock-path max transition" $limit]
            }
            if {$corner eq "typ"} {
                set limit [expr {$limit eq "" ? $typical_slew : min($limit, $typical_slew)}]
                set source [format "%.3f ns, the clock-pin slew limit at the typical corner" $limit]
            }
            puts "  $clock: limit $source"

            set over {}
            set classes {}
            foreach entry [dict get $clock_tree pins] {
                lassign $entry pin class
                set object [expr {$class eq "port" ? [get_ports $pin] : [get_pins $pin]}]
                set pin [get_full_name $object]
                set value [get_property $object slew_max]
                dict lappend classes $class [list $pin $value]
                set mark ""
                if {$limit ne "" && $value > $limit} {
                    set mark [format "  over %.3f" $limit]
                }
                if {[dict exists $liberty_over $pin]} {
                    lassign [dict get $liberty_over $pin] value liberty
                    set mark [format "  over the Liberty's %.3f" $liberty]
                }
                if {$mark ne ""} { lappend over [list $pin $value] }
                puts [format "    pin %-10s %-60s %6.3f%s" $class $pin $value $mark]
            }
            foreach class {port buffer gate "clock pin"} {
                if {![dict exists $classes $class]} continue
                set worst [lindex [lsort -real -decreasing -index 1 [dict get $classes $class]] 0]
                puts [format "  %-9s %-10s %5d pins  worst %6.3f at %s" $clock $class [llength [dict get $classes $class]] \
                    [lindex $worst 1] [lindex $worst 0]]
            }
            if {![dict exists $classes "clock pin"]} { judge 0 "$clock tree reaches no clock pin" }
            set count [llength [dict get $clock_tree pins]]
            if {[llength $over]} {
                set worst [lindex [lsort -real -decreasing -index 1 $over] 0]
                judge 0 [format "%s slew over its limit at %d of %d pins, worst %.3f ns at %s" \
                    $clock [llength $over] $count [lindex $worst 1] [lindex $worst 0]]
            } else {
                judge 1 "$clock slew within its limit at all $count pins of the tree"
            }
        }
    }
}

# ---------------------------------------------------------------
# Tree cells by type and level
# ---------------------------------------------------------------
# Every cell of each clock's tree is counted by its master, and each
# sink by the number of cells between the pin and its clock pin. Dummy
# loads are tree cells whose output drives nothing.
if {$figures && $corner eq "slow"} {
    section "8 Tree cells by type and level" {
        dict for {clock clock_tree} $trees {
            set masters {}
            set levels {}
            set bterm [$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]]
            set queue [list [list [$bterm getNet] 0]]
            while {[llength $queue]} {
                set queue [lassign $queue item]
                lassign $item net level
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    set output [$inst findITerm GCLK]
                    if {$output eq "NULL"} { set output [$inst findITerm X] }
                    if {$output eq "NULL"} { set output [$inst findITerm Y] }
                    set is_gate [expr {[$master getName] eq $gate_cell}]
                    if {!$is_gate && ([$master isBlock] || [$master isSequential] || $output eq "NULL")} {
                        dict incr levels $level
                        continue
                    }
                    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                        dict incr masters "[$master getName] (dummy load)"
                        continue
                    }
                    dict incr masters [$master getName]
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
            set total 0
            foreach {name count} [lsort -stride 2 $masters] {
                puts [format "  %-9s %-36s %5d" $clock $name $count]
                incr total $count
            }
            puts [format "  %-9s %-36s %5d" $clock "all tree cells" $total]
            foreach {level count} [lsort -integer -stride 2 $levels] {
                puts [format "  %-9s sinks below %2d cells %20s %5d" $clock $level "" $count]
            }
        }
    }
}

finish
