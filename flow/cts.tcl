# ---------------------------------------------------------------
# cts.tcl
# Clock trees and their legal placement
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design

read_views $::env(MACROS)
read_db $out/5_place.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC)
set_wire_parasitics
estimate_parasitics -placement

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks and long branches get a buffer every few hundred um.
set level_script flow/cts_$design.tcl
if {[file exists $level_script]} {
    source $level_script
} else {
    clock_tree_synthesis -sink_clustering_enable \
        -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
        -buf_list                     $::env(CTS_BUFFERS) \
        -root_buf                     $::env(CTS_ROOT_BUFFER) \
        -apply_ndr none \
        -repair_clock_nets
}
detailed_placement

# Spare flops
# They joined the trees as sinks, and from here on no repair may touch
# them.
set protected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr protected
    }
}
utl::info FLW 87 "spare cells protected after the tree: $protected"
write_db $out/6_cts_tree.odb
