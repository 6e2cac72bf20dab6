# ---------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partition netlists
# ---------------------------------------------------------------

source scripts/flat_load.tcl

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
