# ---------------------------------------------------------------
# global_route_caracara_duc.tcl
# Diodes at the partitions' pins
# ---------------------------------------------------------------

# The partition's abstract carries no antenna figures, so the router
# can't see the gates behind its inputs nor its drivers' diffusion. Each
# input gets a diode beside its pin, and each gate that a partition
# drives gets one beside it.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode partition_diode_$::count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::count
}

foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "duc_antenna"} continue
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set guarded 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} { set guarded 1 }
        }
        if {$guarded} continue
        if {[$iterm isInputSignal]} {
            # just outside the partition edge nearest the pin
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set margin 5000
            if {$x - [$box xMin] < 2000} {
                set x [expr {[$box xMin] - $margin}]
            } elseif {[$box xMax] - $x < 2000} {
                set x [expr {[$box xMax] + $margin}]
            } elseif {[$box yMax] - $y < 2000} {
                set y [expr {[$box yMax] + $margin}]
            } else {
                set y [expr {max(0, [$box yMin] - $margin)}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::info FLW 50 "$count diodes at the partitions' pins"
detailed_placement
global_connect

# The strip under the partitions is kept for the DAC port buffers' short
# vertical connections. Long nets between channels would otherwise run
# along it and take repair buffers that find no row there, so its
# horizontal layers carry nothing in global routing.
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "duc_antenna"} continue
    set box [$partition getBBox]
    # The region reaches into the partition, which blocks these layers
    # anyway, so that it covers whole routing cells.
    set region [list [expr {[$box xMin] / 1000.0}] 0 [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0 + 30.0}]]
    foreach layer {Metal1 Metal3 Metal5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}

# The band's blockages kept logic out of it through placement and the
# tree. Repair buffers on nets that still run along the strip may now
# take its free sites, since no other row lies within reach there.
set band_top 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "duc_antenna"} continue
    set band_top [expr {max($band_top, [[$partition getBBox] yMin])}]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSystemReserved] && [[$blockage getBBox] yMax] <= $band_top} {
        odb::dbBlockage_destroy $blockage
    }
}
