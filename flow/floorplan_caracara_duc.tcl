# ---------------------------------------------------------------
# floorplan_caracara_duc.tcl
# Top outline around the notch, partitions, buffers and pins
# ---------------------------------------------------------------

# Partitions and frame buffers
set partitions {}
foreach entry $::env(FLOORPLAN_PARTITIONS) {
    lassign [split $entry :] name orientation
    lappend partitions [list [$block findInst $name] $orientation]
}
set partition_master [[lindex $partitions 0 0] getMaster]
set partition_width  [expr {[$partition_master getWidth] * 1e-3}]
set partition_height [expr {[$partition_master getHeight] * 1e-3}]

set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { lappend buffers $inst }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
set buffer_width  [expr {[[[lindex $buffers 0] getMaster] getWidth] * 1e-3}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] * 1e-3}]

# Outline
# An L: the bounding box is twice the partition row with its strip in
# height, and the north-east quadrant is left to the fronthaul PHY.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
proc um {value} {
    return [expr {$value / 1000.0}]
}
set width  [expr {$top_edge_west + 4 * $partition_width + 3 * $top_channel + $top_edge_east}]
# The partitions stand a little above the band row, so that its upper
# rail clears their edge on Metal1; the strip above them gives that back,
# which keeps the notch on the row grid.
set partition_y [expr {$top_edge_south + $::env(FLOORPLAN_BAND_CLEARANCE)}]
set half   [expr {$top_edge_south + $partition_height + $top_strip}]
set height [expr {2 * $half}]
set notch  [snap [expr {$width / 2}] $site_width]
set margin_y $::env(FLOORPLAN_CORE_MARGIN)
set margin_x [snap $margin_y $site_width]

initialize_floorplan -site $site \
    -die_area [list 0 0  $width 0  $width $half  $notch $half  $notch $height  0 $height] \
    -core_area [list $margin_x $margin_y  [expr {$width - $margin_x}] $margin_y \
        [expr {$width - $margin_x}] [expr {$half - $margin_y}] \
        [expr {$notch - $margin_x}] [expr {$half - $margin_y}] \
        [expr {$notch - $margin_x}] [expr {$height - $margin_y}] \
        $margin_x [expr {$height - $margin_y}]]
set_layers $::env(MIN_LAYER) $::env(MAX_LAYER)
utl::info FLW 11 [format "outline %.2f x %.2f um, ratio %.3f, notch from (%.2f, %.2f)" \
    $width $height [expr {$width / $height}] $notch $half]

# Partitions
# Side by side along the south edge; 0 and 2 mirrored so that each pair
# meets at its shared interface corner.
set x $top_edge_west
foreach entry $partitions {
    lassign $entry inst orientation
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $partition_width + $top_channel}]
}

# Frame buffers
# A block of two by two west of a column along the notch edge, which holds
# the receiver, the scheduler and the clock root. The rows face each other
# across the readers' band.
set gap  $::env(FLOORPLAN_BUFFER_GAP)
set band $::env(FLOORPLAN_BUFFER_BAND)
set east_x  [expr {floor(($notch - $::env(FLOORPLAN_ROOT_WIDTH) - $buffer_width) / $site_width) * $site_width}]
set west_x  [expr {floor(($east_x - $gap - $buffer_width) / $site_width) * $site_width}]
set lower_y [snap [expr {$half + $::env(FLOORPLAN_ROOT_HEIGHT)}] $row_height]
set upper_y [snap [expr {$lower_y + $buffer_height + $band}] $row_height]
set spots [list [list $west_x $upper_y R0] [list $west_x $lower_y MX] \
                [list $east_x $upper_y R0] [list $east_x $lower_y MX]]
foreach buffer $buffers spot $spots {
    lassign $spot bx by orientation
    place_macro -macro_name [$buffer getName] -location [list $bx $by] -orientation $orientation
    $buffer setPlacementStatus FIRM
}

# Antenna clock gates
# The gates stand side by side at the clock root, just inside the notch
# corner where the trunk from the clock pin ends, on legal sites.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FLOORPLAN_CLOCK_GATES)} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set offset $::env(FLOORPLAN_ROOT_OFFSET)
set root_y [expr {$half + $offset}]
set gate_x [expr {$notch - $offset}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] <= $root_y && [um [$box yMax]] > $root_y && [um [$box xMax]] >= $gate_x} {
        set root_row $row
    }
}
set row_box [$root_row getBBox]
foreach gate [lreverse $gates] {
    set gate_x [expr {$gate_x - [[$gate getMaster] getWidth] / 1000.0 - 2 * $site_width}]
    set x [expr {[$row_box xMin] + round((round($gate_x * 1000) - [$row_box xMin]) / 480.0) * 480}]
    $gate setOrient [$root_row getOrient]
    $gate setLocation $x [$row_box yMin]
    $gate setPlacementStatus FIRM
}

# Rows and keep-outs
# Rows run up to the partitions, less slivers too narrow for a strap;
# the buffers keep a halo for their pins.
set partition_halo $::env(FLOORPLAN_PARTITION_HALO)
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 12

# Port-buffer band
# The row at the bottom of the core runs on under each partition once the
# grid is built (flow/pdn_caracara_duc.tcl). It holds the DAC port buffers
# and their diodes, and a blockage keeps every other cell out of it.
set band_row ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($margin_y * 1000)} { set band_row $row }
}
if {$band_row eq ""} {
    utl::error FLW 12 "no row at the bottom of the core for the port-buffer band"
}
set band_site   [$band_row getSite]
set band_orient [$band_row getOrient]
set band_y      [[$band_row getBBox] yMin]
set band_top    [expr {$band_y + [$band_site getHeight]}]
foreach entry $partitions {
    set box [[lindex $entry 0] getBBox]
    if {$band_top > [$box yMin]} {
        utl::error FLW 13 "the port-buffer band overlaps [[lindex $entry 0] getName]"
    }
}

set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * 1000)}]
foreach buffer $buffers {
    set box [$buffer getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}
set layer_h $::env(FLOORPLAN_PIN_LAYER_H)
set layer_v $::env(FLOORPLAN_PIN_LAYER_V)

# Sample clock at the south edge midpoint, in the channel between 1 and 2
set clock_x [snap [expr {$top_edge_west + 2 * $partition_width + 1.5 * $top_channel}] $site_width]
place_pin -pin_name clk_dsp -layer $layer_v -location [list $clock_x 0] -pin_size {0.8 0.8} \
    -force_to_die_boundary

# DAC pins straight below the partition pins that drive them, each with
# a port buffer and a diode in the band between. The abstract carries no
# antenna figures, so the diode guards the buffer's gate.
set port_buffer [[ord::get_db] findMaster $::env(FLOORPLAN_PORT_BUFFER)]
set diode       [[ord::get_db] findMaster sg13g2_antennanp]
set site_dbu    [$band_site getWidth]
foreach entry $partitions {
    set inst [lindex $entry 0]
    regexp {([0-9]+)$} [$inst getName] -> antenna
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match dac_* $pin]} continue
        set port [string map [list dac_ dac${antenna}_] $pin]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name $port -layer $layer_v -location [list $px 0] -pin_size {0.2 0.72}

        set port_net [$iterm getNet]
        set name [string map {[ _ ] {}} $port]
        set inner [odb::dbNet_create $block ${name}_partition]
        $iterm disconnect
        $iterm connect $inner
        set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $port_net
        set bx [expr {round($px * 1000) - [$port_buffer getWidth] / 2}]
        set bx [expr {$bx - ($bx - [[$band_row getBBox] xMin]) % $site_dbu}]
        $buffer setOrient $band_orient
        $buffer setLocation $bx $band_y
        $buffer setPlacementStatus FIRM
        set guard [odb::dbInst_create $block $diode ${name}_port_diode]
        [$guard findITerm A] connect $inner
        $guard setOrient $band_orient
        $guard setLocation [expr {$bx + [$port_buffer getWidth]}] $band_y
        $guard setPlacementStatus FIRM
        $inner setDoNotTouch 1
        $port_net setDoNotTouch 1
    }
}

# The rest of the band is blocked until the fill, with the port buffers'
# and diodes' own sites left open so that they stay legal.
foreach entry $partitions {
    set box [[lindex $entry 0] getBBox]
    set taken {}
    foreach inst [$block getInsts] {
        if {![string match dac*_port_* [$inst getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low > $x} { odb::dbBlockage_create $block $x $band_y $low $band_top }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$box xMax]} { odb::dbBlockage_create $block $x $band_y [$box xMax] $band_top }
}

# Pins in a row along an edge, from a start point at a fixed pitch.
# place_pins stops on this outline, so every pin is placed here.
proc place_row {ports layer x y dx dy} {
    foreach port $ports {
        if {$dx == 0} {
            place_pin -pin_name $port -layer $layer -location [list $x [snap $y 0.42]] -pin_size {0.72 0.2}
        } else {
            place_pin -pin_name $port -layer $layer -location [list [snap $x 0.48] $y] -pin_size {0.2 0.72}
        }
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Fronthaul pins on both inner edges of the notch: data and strobes on
# the upright edge level with the readers' band, the rest from the corner
set pitch $::env(FLOORPLAN_FH_PIN_PITCH)
set words [lmap bit [lsort -integer -decreasing [lmap port [port_names {fh_data*}] {
    regsub {.*\[([0-9]+)\]} $port {\1}}]] {format "fh_data\[%d\]" $bit}]
set fronthaul [concat clk_fh fh_sof fh_valid $words]
set band_y [expr {$lower_y + $buffer_height}]
place_row [lrange $fronthaul 0 18] $layer_h $notch $band_y 0 $pitch
place_row [lrange $fronthaul 19 end] $layer_v [expr {$notch + 4 * $pitch}] $half $pitch 0

# West edge: ring, frame strobe, resets, scan controls and the top's chains
set west [port_names $::env(FLOORPLAN_WEST_PINS)]
set west_y [expr {$half + ($half - [llength $west] * $pitch) / 2}]
place_row $west $layer_h 0 $west_y 0 $pitch

# Each partition's chains on the south edge at the mouth of the channel
# that its interface pins face, so that the chains run down the channel.
# No row runs under a partition, so pins further along the edge would pull
# their wires through the 7.56 um gap below it.
set scan_pitch $::env(FLOORPLAN_SCAN_PIN_PITCH)
foreach entry $partitions {
    lassign $entry inst orientation
    regexp {([0-9]+)$} [$inst getName] -> antenna
    set names {}
    for {set bit [expr {5 * $antenna}]} {$bit < 5 * $antenna + 5} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set box [$inst getBBox]
    if {$orientation eq "MY"} {
        set mouth [expr {[$box xMax] / 1000.0 + $top_channel / 2 - $scan_pitch / 2}]
        place_row $names $layer_v $mouth 0 [expr {-$scan_pitch}] 0
    } else {
        set mouth [expr {[$box xMin] / 1000.0 - $top_channel / 2 + $scan_pitch / 2}]
        place_row $names $layer_v $mouth 0 $scan_pitch 0
    }
}
