# ---------------------------------------------------------------
# flat_load.tcl
# The top with its partition netlists, parasitics and constraints, for
# the checks that time it flat (flat_timing.tcl, word_spread.tcl)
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
