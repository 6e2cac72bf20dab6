# ---------------------------------------------------------------
# views_readback.tcl
# Port timing of a routed level or of its view
# ---------------------------------------------------------------

source flow/platform.tcl
set design $::env(DESIGN)
set side   $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set table  $::env(READBACK_TABLE)

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
# The layout is the routed level with its own extraction. The view is
# the level's Liberty model alone, wrapped in a module with the same
# ports, so that both read the same SDC. Its derates then apply to the
# view's delay arcs as the chip's own will.
if {$side eq "layout"} {
    read_views $::env(MACROS) $corner
    read_db $::env(BUILD_DIR)/$design/9_final.odb
} else {
    read_liberty $cell_lib($corner)
    read_liberty $::env(READBACK_LIBERTY)
    set cell [lindex [get_lib_cells -quiet */$design] 0]
    if {$cell eq ""} {
        puts "FAIL $::env(READBACK_LIBERTY) has no cell $design"
        exit 1
    }

    set scalars {}
    set buses {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        set name [get_name $port]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
            dict lappend buses $bus $index
            set direction($bus) [get_property $port direction]
        } else {
            lappend scalars $name
            set direction($name) [get_property $port direction]
        }
    }
    set names [concat $scalars [dict keys $buses]]
    set wrapper [file rootname $table].v
    set channel [open $wrapper w]
    puts $channel "module ${design}_readback ([join $names {, }]);"
    foreach name $scalars { puts $channel "  $direction($name) $name;" }
    dict for {bus indices} $buses {
        puts $channel [format "  %s \[%d:%d\] %s;" $direction($bus) \
            [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices] $bus]
    }
    puts $channel "  $design u_view ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_readback
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# The layout's extraction is that of the corner where the flow wrote one,
# else the nominal. It is read ahead of the SDC, which measures the mean
# arrivals, and again after it, since the SDC's loads are timed only then.
if {$side eq "layout"} {
    set final $::env(BUILD_DIR)/$design/9_final
    set spef [expr {[file exists ${final}_$corner.spef] ? "${final}_$corner.spef" : "$final.spef"}]
    read_spef $spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
    read_spef $spef
}

# ---------------------------------------------------------------
# Times at the ports
# ---------------------------------------------------------------
# Both sides count from the clock edge at the level's clock pin. An
# input gets the latest and earliest arrival that its paths allow, and
# an output its latest and earliest arrival, so that the budgets'
# reference registers, which the view lacks, drop out.
proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
}

set channel [open $table w]
puts $channel "# port direction setup_ns hold_ns setup_slack_ns hold_slack_ns"
foreach port [lsort -dictionary [lmap item [all_inputs] {get_full_name $item}]] {
    set values {}
    foreach delay {max min} {
        set path [worst_path -from [get_ports $port] -path_delay $delay]
        if {$path eq ""} {
            lappend values - -
            continue
        }
        set slack [get_property $path slack]
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set allowed [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
        lappend values [format %.4f $allowed] [format %.4f $slack]
    }
    lassign $values setup setup_slack hold hold_slack
    puts $channel "$port input $setup $hold $setup_slack $hold_slack"
}
foreach port [lsort -dictionary [lmap item [all_outputs] {get_full_name $item}]] {
    set values {}
    foreach delay {max min} {
        set path [worst_path -to [get_ports $port] -path_delay $delay]
        if {$path eq ""} {
            lappend values - -
            continue
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend values [format %.4f $arrival] [format %.4f [get_property $path slack]]
    }
    lassign $values setup setup_slack hold hold_slack
    puts $channel "$port output $setup $hold $setup_slack $hold_slack"
}
close $channel
puts "READBACK TABLE WRITTEN $table"
