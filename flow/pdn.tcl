# ---------------------------------------------------------------
# pdn.tcl
# Supply connections and power grid
# ---------------------------------------------------------------

source flow/platform.tcl
source flow/checks.tcl
set out $::env(BUILD_DIR)/$::env(DESIGN)

read_views $::env(MACROS)
read_db $out/2_floorplan.odb
read_constraints $::env(SDC)

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set below Metal1
foreach strap $::env(PDN_STRAPS) {
    lassign [split $strap :] layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers [list $below $layer]
    set below $layer
}
set first_strap [lindex [split [lindex $::env(PDN_STRAPS) 0] :] 0]

# Memories
# The SRAM supplies run upright on Metal4, so horizontal straps cross
# them and carry the current up to the first vertical straps.
set memories {}
foreach macro $::env(MACROS) {
    if {[string match RM_IHPSG13_* $macro]} { lappend memories $macro }
}
lassign [split $::env(PDN_SRAM_STRAPS) :] layer width pitch offset
define_pdn_grid -name memories -macro -cells $memories -grid_over_boundary \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers [list Metal4 $layer]
add_pdn_connect -grid memories -layers [list $layer $first_strap]

# Partitions
# Their supply pins lie on TopMetal1, joined where the straps above cross.
if {[llength $::env(PDN_BLOCKS)]} {
    define_pdn_grid -name blocks -macro -cells $::env(PDN_BLOCKS) -grid_over_pg_pins \
        -voltage_domains CORE
    add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
}

pdngen

# Level hook, such as rows that the grid must not see
set level_script flow/pdn_$::env(DESIGN).tcl
if {[file exists $level_script]} {
    source $level_script
}
check_supplies {VDD VSS} floorplan

write_db $out/3_pdn.odb
