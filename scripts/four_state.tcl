# ---------------------------------------------------------------
# four_state.tcl
# RTL of one level elaborated for Icarus
# ---------------------------------------------------------------

# Icarus cannot read the RTL's unpacked array parameters, so each level
# is elaborated by yosys-slang alone and written as plain Verilog. The
# partition is elaborated on its own, since four copies of it in one run
# take yosys beyond half an hour.
yosys -import
source flow/platform.tcl

set design $::env(DESIGN)
set output $::env(FOUR_STATE_RTL)

read_liberty -lib $cell_lib(typ)
foreach macro $::env(SYNTH_MACROS) {
    read_liberty -lib [dict get [macro_views $macro] lib,typ]
}

set slang_args [list --top $design --ignore-assertions]
foreach module $::env(SYNTH_BLACK_BOXES) {
    lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The partition's own elaboration keeps its default parameters.
foreach module $::env(SYNTH_BLACK_BOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# Bitwise multiplexers have no Verilog form of their own.
bwmuxmap
opt_clean
write_verilog -noattr $output
