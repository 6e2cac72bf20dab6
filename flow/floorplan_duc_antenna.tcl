# ---------------------------------------------------------------
# floorplan_duc_antenna.tcl
# Partition outline, carrier buffers and pin corners
# ---------------------------------------------------------------

# Area from the netlist
set cell_area  0.0
set macro_area 0.0
set buffers    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend buffers $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $partition_utilization}]

# Core shape
# The core height is chosen so that four partitions side by side with
# their channels, doubled in height with the strip, give the top's
# bounding box its aspect ratio.
set margin_x $::env(FLOORPLAN_MARGIN_X)
set margin_y $::env(FLOORPLAN_MARGIN_Y)
set die_extra_x [expr {2 * $margin_x}]
set die_extra_y [expr {2 * $margin_y}]
set offset [expr {($top_aspect * 2 * ($top_edge_south + $top_strip + $die_extra_y)
                   - $top_edge_west - $top_edge_east - 3 * $top_channel - 4 * $die_extra_x) / 4}]
set slope  [expr {$top_aspect / 2}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width  [expr {[$buffer_master getWidth] * 1e-3}]
set buffer_height [expr {[$buffer_master getHeight] * 1e-3}]
set interface_width $::env(FLOORPLAN_INTERFACE_WIDTH)
set min_width [expr {ceil(($buffer_width + $interface_width) / $site_width) * $site_width}]
if {$core_width < $min_width} {
    set core_width  $min_width
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}

# The outline is a fixed input from release 1.5 on: the settings give
# release 1.3's core, and the size from the netlist above only reports.
if {[llength $::env(FLOORPLAN_CORE_SIZE)]} {
    lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
}

set die_width  [expr {$core_width + $die_extra_x}]
set die_height [expr {$core_height + $die_extra_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set_layers $::env(MIN_LAYER) $::env(MAX_LAYER)
utl::info FLW 10 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# Carrier buffers
# Buffer 0 lines the north edge with its pins down, buffer 1 the south
# edge mirrored so its pins face up; both sit against the east edge and
# leave the west corridor to the interface pins.
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
set core_right [expr {$margin_x + $core_width}]
set buffer_x [expr {$margin_x + floor(($core_width - $buffer_width) / $site_width) * $site_width}]
set north_y  [expr {$margin_y + floor(($core_height - $buffer_height) / $row_height) * $row_height}]
set south_y  $margin_y

place_macro -macro_name [[lindex $buffers 0] getName] -location [list $buffer_x $north_y] -orientation R0
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $buffer_x $south_y] -orientation MX
foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
}
# The halo keeps cells off the pin edge, and a blockage keeps the global
# placer out of it too.
set halo $::env(FLOORPLAN_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * 1000)}]
foreach buffer $buffers {
    set box [$buffer getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

set span $::env(FLOORPLAN_CORNER_SPAN)
set north_end [expr {min($die_width - $buffer_width - $margin_x, $span)}]
set west_start [expr {max($die_height - $span, $die_height - $buffer_height - $halo)}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $margin_x $north_end] \
    -pin_names [port_names $::env(FLOORPLAN_NORTH_PINS)]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $west_start [expr {$die_height - $margin_y}]] \
    -pin_names [port_names $::env(FLOORPLAN_WEST_PINS)]

# DAC pins at a fixed pitch from the south-west corner, so that each port
# buffer and its antenna diode in the top's band fit straight below its pin
set dac_pitch $::env(FLOORPLAN_DAC_PIN_PITCH)
set x [expr {$margin_x + $dac_pitch / 2}]
foreach port [port_names $::env(FLOORPLAN_SOUTH_PINS)] {
    place_pin -pin_name $port -layer $::env(FLOORPLAN_PIN_LAYER_V) \
        -location [list [expr {round($x / 0.48) * 0.48}] 0] -pin_size {0.2 0.72}
    set x [expr {$x + $dac_pitch}]
}
set clock_y [expr {round($die_height * $::env(FLOORPLAN_CLOCK_PIN_HEIGHT) / 0.42) * 0.42}]
place_pin -pin_name clk_dsp -layer $::env(FLOORPLAN_PIN_LAYER_H) -location [list 0 $clock_y] \
    -pin_size {0.8 0.8} -force_to_die_boundary
place_pins -hor_layers $::env(FLOORPLAN_PIN_LAYER_H) -ver_layers $::env(FLOORPLAN_PIN_LAYER_V)
