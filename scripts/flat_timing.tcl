# ---------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partition netlists
# ---------------------------------------------------------------

source flow/platform.tcl

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set copies    $::env(FLAT_COPIES)
set failures  0

proc fail {what} {
    global failures
    incr failures
    puts "FAIL $what"
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
# The partition's own Liberty is left out, so each copy links to its netlist.
read_liberty $cell_lib($corner)
foreach sram $::env(FLAT_SRAMS) {
    read_liberty $sram_dir/lib/${sram}_$macro_corner($corner).lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set linked [get_cells -quiet -hierarchical -filter "ref_name == $partition"]
if {[llength $linked] != [llength $copies]} {
    fail "[llength $linked] copies of $partition linked, [llength $copies] expected"
}
foreach copy $copies {
    if {[get_cells -quiet $copy/*] eq ""} { fail "$copy has no cells: its netlist is not linked" }
}

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}
# Outputs that drive nothing, such as the SRAMs' unused write-port data,
# need no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    # A pin on no net returns the null object, which no later command
    # takes, so it is tested by name first.
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated, [expr {$listed - [llength $unannotated]}] unloaded"
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics: [lrange $unannotated 0 3]"
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# A placed level has no clock tree yet, so its clocks stay ideal. With a
# tree, the SDC's port budgets count from the propagated clocks.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(FLAT_SDC_EXTRA)] && $::env(FLAT_SDC_EXTRA) ne ""} {
    read_sdc $::env(FLAT_SDC_EXTRA)
}

# ---------------------------------------------------------------
# Slack per clock
# ---------------------------------------------------------------
# Worst and total negative slack over the endpoints captured by each clock
puts [format "%-10s %-6s %-6s %-6s %10s %12s %10s" clock mode corner check "WNS (ns)" "TNS (ns)" endpoints]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $paths]} {
            fail "$clock $check: no timed path"
            continue
        }
        set worst [[lindex $paths 0] slack]
        set total 0.0
        set violating 0
        foreach path $paths {
            set slack [$path slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr violating
            }
        }
        puts [format "%-10s %-6s %-6s %-6s %10.3f %12.3f %10d" $clock $mode $corner $check \
            [expr {$worst * 1e9}] [expr {$total * 1e9}] [llength $paths]]
        if {$violating} {
            fail "$clock $check: $violating endpoints below zero"
        }
    }
}

# Paths outside the clock groups, such as bounded crossings, count too.
foreach {check delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
    puts [format "%-10s %-6s %-6s %-6s %10.3f %12.3f" all $mode $corner $check $worst $total]
    if {$worst < 0} { fail [format "design %s: worst slack %.3f ns" $check $worst] }
}

# Worst path of each check, for the log
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

if {$failures} {
    puts "FLAT TIMING FAILED: $failures"
    exit 1
}
puts "FLAT TIMING PASSED"
