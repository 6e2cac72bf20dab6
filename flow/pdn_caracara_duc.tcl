# ---------------------------------------------------------------
# pdn_caracara_duc.tcl
# Port-buffer band rows and their rails
# ---------------------------------------------------------------

# The band row under each partition is added after the grid, since the
# grid generator finds no room there for a strap and stops. Its rails
# join the followpins of the channel rows at both ends, which connect to
# the straps in the channels.
set block [ord::get_db_block]
set halo  [expr {round($::env(FLOORPLAN_PARTITION_HALO) * 1000)}]
set margin_y [expr {round($::env(FLOORPLAN_CORE_MARGIN) * 1000)}]

set band_row ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $margin_y} { set band_row $row }
}
set band_site   [$band_row getSite]
set band_orient [$band_row getOrient]
set band_y      [[$band_row getBBox] yMin]
set band_top    [expr {$band_y + [$band_site getHeight]}]

# Followpins on the band's two edges, as the grid drew them in the channels
set rails {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$centre == $band_y || $centre == $band_top} {
                dict set rails $centre [list $net [expr {[$box yMax] - [$box yMin]}]]
            }
        }
    }
}
if {[dict size $rails] != 2} {
    utl::error FLW 14 "followpins of the band row not found in the channels"
}

set metal1 [[ord::get_db] getTech]
set metal1 [$metal1 findLayer Metal1]
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock] || [[$partition getMaster] getName] ne "duc_antenna"} continue
    set box [$partition getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set sites [expr {($x1 - $x0) / [$band_site getWidth]}]
    odb::dbRow_create $block band_[$partition getName] $band_site $x0 $band_y $band_orient HORIZONTAL \
        $sites [$band_site getWidth]
    dict for {centre rail} $rails {
        lassign $rail net width
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $metal1 $x0 [expr {$centre - $width / 2}] $x1 [expr {$centre + $width / 2}] FOLLOWPIN
    }
}
utl::info FLW 15 "port-buffer band rows added under the partitions"
