# ---------------------------------------------------------------
# level_views.tcl
# Netlist, parasitics and DEF of one level's database
# ---------------------------------------------------------------

source flow/platform.tcl

set database $::env(VIEWS_DB)
set out      $::env(VIEWS_OUT)
set design   $::env(DESIGN)
file mkdir $out

read_views $::env(MACROS) slow
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    utl::error CHK 1 "$database holds [$block getName], not $design"
}

# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
# Fillers, taps and decaps have no signal pin and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$design.v

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------
# A placed database gets the flow's wire estimate, and a routed one is
# extracted with the rules of the flow's final step.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out/$design.spef
} else {
    set_wire_parasitics
    estimate_parasitics -placement -spef_file $out/$design.spef
}
puts "parasitics: [expr {$routed ? {extracted} : {estimated from placement}}]"

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------
write_def $out/$design.def
