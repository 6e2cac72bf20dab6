# ---------------------------------------------------------------
# master_pins.tcl
# Outline and pin shapes of a block's master
# ---------------------------------------------------------------

source flow/platform.tcl
set name $::env(MASTER_NAME)

# From a database that places the block, or from its abstract
if {[info exists ::env(MASTER_DB)]} {
    read_db $::env(MASTER_DB)
} else {
    read_lef $tech_lef
    read_lef $::env(MASTER_LEF)
}
set db [ord::get_db]
set master [$db findMaster $name]
if {$master eq "NULL"} { utl::error FLW 60 "no master $name" }
set dbu [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# One line for the outline and one for each pin shape. The signal type
# is left out, since the top's flow marks the clock pins of its copy.
set lines [list "outline [microns [$master getWidth]] [microns [$master getHeight]]"]
foreach term [$master getMTerms] {
    set pin "[$term getName] [$term getIoType]"
    foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} { set layer_name - } else { set layer_name [$layer getName] }
            lappend lines "pin $pin $layer_name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        }
    }
}
if {[llength $lines] < 2} { utl::error FLW 61 "master $name has no pin shapes" }

set report [open $::env(MASTER_OUT) w]
puts $report [join [lsort $lines] \n]
close $report
utl::info FLW 62 "$name: [expr {[llength $lines] - 1}] pin shapes"
