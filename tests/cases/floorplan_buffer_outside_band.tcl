# ---------------------------------------------------------------
# floorplan_buffer_outside_band.tcl
# Placed top with one DAC port buffer moved out of the band
# ---------------------------------------------------------------

source flow/platform.tcl

read_views $::env(MACROS) slow
read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# dac1_data[5]'s buffer goes up into the channel between partitions 0 and 1
set buffer [$block findInst dac1_data_5_port_buffer]
set partition [$block findInst u_antenna1]
set x [expr {[[$partition getBBox] xMin] - 20160}]
$buffer setPlacementStatus PLACED
$buffer setLocation $x 400680
write_db $::env(CHECK_DB)
