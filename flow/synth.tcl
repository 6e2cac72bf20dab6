# ---------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level to SG13G2 cells
# ---------------------------------------------------------------

yosys -import
source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(BUILD_DIR)/$design
file mkdir $out/reports

# Cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib(slow)
foreach macro $::env(SYNTH_MACROS) {
    read_liberty -overwrite -setattr liberty_cell -lib [dict get [macro_views $macro] lib,slow]
}

# Sources
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $::env(SYNTH_BLACK_BOXES) {
    lappend slang_args --blackboxed-module $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Coarse synthesis
foreach module $::env(SYNTH_KEEP_MODULES) {
    select -module $module
    setattr -mod -set keep_hierarchy 1
    select -clear
}
synth -top $design -flatten -booth -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -booth \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Flops keep their register names
splitnets
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# Logic mapping
# The platform's area script maps for delay with buffering and sizing,
# which closes far better at the slow corner than its speed script.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib(slow) \
    {*}$dont_use_args -constr $out/abc.constr -D [expr {int($::env(SYNTH_PERIOD_NS) * 1000)}]
splitnets
opt_clean -purge

# Black boxes keep no parameters, since yosys-slang copies the module's
# own parameters and genvars onto each instance.
foreach module $::env(SYNTH_BLACK_BOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

# Constants and feedthroughs
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# Reports and netlist
tee -o $out/reports/synth_check.txt check
set stat_args [list -liberty $cell_lib(slow)]
foreach macro $::env(SYNTH_MACROS) {
    lappend stat_args -liberty [dict get [macro_views $macro] lib,slow]
}
set statistics [tee -s result.string -o $out/reports/synth_stat.txt stat {*}$stat_args]

# Cell count without buffers and ties, as sign-off counts logic cells
set counts [dict create cells 0 buffers 0 ties 0 flops 0]
foreach {line count name} [regexp -all -inline -line {^\s+([0-9]+)\s+\S+\s+(sg13g2_\S+|RM_\S+)$} $statistics] {
    dict incr counts cells $count
    if {[string match sg13g2_buf_* $name]} { dict incr counts buffers $count }
    if {[string match sg13g2_tie* $name]}  { dict incr counts ties $count }
    if {[string match sg13g2_*df* $name]}  { dict incr counts flops $count }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/reports/synth_cells.txt w]
puts $report [format "%-8s %8d\n%-8s %8d\n%-8s %8d\n%-8s %8d\n%-8s %8d" cells [dict get $counts cells] \
    buffers [dict get $counts buffers] ties [dict get $counts ties] flops [dict get $counts flops] logic $logic]
close $report
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
