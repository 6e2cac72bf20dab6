# ---------------------------------------------------------------
# abstract.tcl
# LEF and one-corner Liberty of a placed block
# ---------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design
set corner $::env(CORNER)

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
read_views $::env(MACROS) $corner
read_db $out/5_place.odb
set ::env(FLOW_SDC_MODE) abstract
read_sdc $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $out/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
