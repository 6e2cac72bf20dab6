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
