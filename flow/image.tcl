# ---------------------------------------------------------------
# image.tcl
# DEF of the placed level for its picture
# ---------------------------------------------------------------

source flow/platform.tcl
set out $::env(BUILD_DIR)/$::env(DESIGN)

read_views $::env(MACROS) slow
read_db $out/5_place.odb
file mkdir $out/reports
write_def $out/reports/place.def
