# ---------------------------------------------------------------
# abstract.tcl
# LEF and one-corner Liberty of a placed block
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/reports.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design
set corner $::env(CORNER)
set stage  $::env(ABSTRACT_STAGE)
set views  $out/$::env(ABSTRACT_DIR)

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
read_views $::env(MACROS) $corner
read_db $out/$stage.odb

# The abstract mode sets no driving cell, which the timing model would
# otherwise count into every arc.
set ::env(FLOW_SDC_MODE) abstract
if {$stage eq "9_final"} {
    # The final stage's extraction of this corner is read back: extracted
    # again in this session, the wires stayed unannotated and the views
    # came out about 1 ns fast. It is read ahead of the SDC, whose port
    # budgets follow the extracted clock arrival, and again after it.
    set spef $out/9_final_$corner.spef
    if {![file exists $spef]} { set spef $out/9_final.spef }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $spef
} else {
    read_sdc $::env(SDC)
    set_wire_parasitics
    estimate_parasitics -placement
}

# Late clock arrival at the flops of each clock, for the top's balance;
# before the tree the clocks are ideal and arrive at 0.
set report [open $views/${design}_latency_$corner.txt w]
foreach clock [get_clocks *] {
    if {$stage eq "9_final"} {
        puts $report "[get_name $clock] [clock_arrivals $clock]"
    } else {
        puts $report "[get_name $clock] [llength [all_registers -clock_pins -clock $clock]] 0.0 0.0 0.0"
    }
}
close $report

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
