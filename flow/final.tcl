# ---------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and extracted timing
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/8_route.odb
global_connect
check_supplies {VDD VSS}

# Hand-off views
# They are written ahead of extraction, which drops the router's patches.
write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v
write_verilog -include_pwr_gnd $out/9_final_power.v

# Extraction at each corner
# Sign-off times the slow corner with 12% more extracted capacitance and the
# fast corner with 12% less, resistance unchanged, and the flow does the
# same. The factors of adjust_rc count from the extraction, not from the
# previous adjustment. 9_final.spef stays the nominal extraction.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/9_final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/9_final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/9_final_fast.spef

# Extracted timing
# The functional mode is timed here, as at sign-off, with the scan controls
# held. The extraction is read ahead of the SDC, so that the port budgets
# refer to the register nearest the extracted mean clock arrival, and again
# after it, because a load set after the SDC asked for an arrival is only
# timed once the parasitics are read again.
foreach corner $corners { read_spef -corner $corner $out/9_final_$corner.spef }
set ::env(FLOW_SDC_MODE) func
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners { read_spef -corner $corner $out/9_final_$corner.spef }
report_placed_timing $out/reports final
report_clock_latencies $out/reports final

# Worst slack over every path group, recovery and crossing bounds included
set slack_report [open $out/reports/final_slack.txt w]
puts $slack_report [format "%-6s %10s %10s" corner setup_ns hold_ns]
foreach corner $corners {
    set worst {}
    foreach delay {max min} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
        if {![llength $paths]} { utl::error FLW 33 "no timed path at the $corner corner" }
        lappend worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
    puts $slack_report [format "%-6s %10.3f %10.3f" $corner {*}$worst]
    utl::info FLW 34 [format "%s: worst setup %.3f ns, worst hold %.3f ns" $corner {*}$worst]
}
close $slack_report
