# A case for check-word-spread-case: 8 ns more on the wire into the first
# stage of bit 4 of RELEASE_OFFSET's synchroniser, as a detour would add.
# That bit is then taken at least one clk_dsp edge after the others, and
# the check must fail for u_offset_sync alone.
set detour_d [get_pins -quiet {u_scheduler.u_offset_sync.g_sync*4*.u_sync.stage1*/D}]
if {[llength $detour_d] != 1} { error "word_spread_detour.sdc: [llength $detour_d] pins match, 1 expected" }
set detour_driver [get_pins -of_objects [get_nets -of_objects $detour_d] -filter "direction == output"]
set_assigned_delay -net -from $detour_driver -to $detour_d 8.0
