# ---------------------------------------------------------------
# reset_window.tcl
# Window of a dsp reset around the receiver's clk_fh edges
# ---------------------------------------------------------------
# The Interface leaves the outcome of a frame free only while rst_dsp_n
# falls between 8 ns before and 2 ns after the clk_fh edge that handles
# its last word. The fall reaches the receiver through the reset
# synchroniser's clear, so that path is timed here through the clear arcs.

source scripts/flat_load.tcl

set limit_before 8.0
set limit_after  2.0

set fh [get_clocks -quiet clk_fh]
set dsp [get_clocks -quiet clk_dsp]
set pin [get_ports -quiet rst_dsp_n]
if {$fh eq "" || $dsp eq "" || $pin eq ""} {
    fail "clk_fh, clk_dsp or rst_dsp_n is not defined"
    puts "RESET WINDOW FAILED: $failures"
    exit 1
}

# The SDC waives hold from the reset pins and between the two clocks; it
# is restored here, in this session only, to read each flop's hold time.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from $pin
unset_path_exceptions -hold -from $dsp -to $fh

set flops {}
foreach cell [all_registers -cells -clock $fh] {
    if {[string match u_receiver.* [get_full_name $cell]]} {
        lappend flops $cell
    }
}
if {![llength $flops]} {
    fail "no receiver flop on clk_fh"
    puts "RESET WINDOW FAILED: $failures"
    exit 1
}

# Clock arrivals at each flop, by its data pin
set data_pins {}
set clock_arrivals {}
foreach flop $flops {
    set data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    set clock [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    if {[llength $data] != 1 || [llength $clock] != 1} {
        fail "[get_full_name $flop]: no single D and CLK pin"
        continue
    }
    lappend data_pins $data
    dict set clock_arrivals [get_full_name $data] \
        [list [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise]]
}

# Arrival of the fall at each data pin, from the pin, with the flop's
# setup or hold time and its clock arrivals (path ends give seconds)
proc reset_arrivals {pins delay} {
    global pin clock_arrivals
    set arrivals {}
    foreach end [find_timing_paths -from $pin -to $pins -path_delay $delay -unconstrained -group_path_count 1000000 \
            -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_path_delay]} {
            fail "[get_full_name [$end pin]]: its $delay path ends in no register check"
            continue
        }
        set name [get_full_name [$end pin]]
        dict set arrivals $name [concat [expr {[$end data_arrival_time] * 1e9}] [expr {[$end margin] * 1e9}] \
            [dict get $clock_arrivals $name]]
    }
    return $arrivals
}

set late [reset_arrivals $data_pins max]
set early [reset_arrivals $data_pins min]
if {![dict size $late] || [dict size $late] != [dict size $early]} {
    fail "[dict size $late] late and [dict size $early] early reset paths to [llength $data_pins] receiver data pins"
}

# Before: the fall must be set up at every pin ahead of the edge.
# After: it must reach no pin before that edge's hold window has closed.
set before -1e9
set after -1e9
set before_pin ""
set after_pin ""
dict for {name values} $late {
    lassign $values arrival setup clock_min clock_max
    set needed [expr {$arrival + $setup - $clock_min}]
    if {$needed > $before} {
        set before $needed
        set before_pin $name
    }
    if {![dict exists $early $name]} {
        fail "$name: no early reset path"
        continue
    }
    lassign [dict get $early $name] arrival hold
    set needed [expr {$clock_max + $hold - $arrival}]
    if {$needed > $after} {
        set after $needed
        set after_pin $name
    }
}

puts [format "%-8s %5s %14s %14s   %s" corner pins "before (ns)" "after (ns)" "worst pins"]
puts [format "%-8s %5d %8.3f/%.1f %8.3f/%.1f   %s, %s" $corner [dict size $late] $before $limit_before \
    $after $limit_after $before_pin $after_pin]
if {$before > $limit_before} {
    fail [format "the fall must come %.3f ns before a clk_fh edge to act at it, over %.1f ns" $before $limit_before]
}
if {$after > $limit_after} {
    fail [format "a fall %.3f ns after a clk_fh edge can still act at it, over %.1f ns" $after $limit_after]
}

if {$failures} {
    puts "RESET WINDOW FAILED: $failures"
    exit 1
}
puts "RESET WINDOW PASSED"
