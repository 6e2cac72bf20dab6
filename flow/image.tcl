# ---------------------------------------------------------------
# image.tcl
# DEF of the placed level for its picture
# ---------------------------------------------------------------

source flow/platform.tcl
set out $::env(BUILD_DIR)/$::env(DESIGN)

read_views $::env(MACROS) slow
set stage $::env(IMAGE_STAGE)
read_db $out/$stage.odb
file mkdir $out/reports
write_def $out/reports/$stage.def
