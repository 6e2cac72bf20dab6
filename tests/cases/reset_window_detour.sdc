# A case for check-reset-window-case: 3 ns more on the wire from rst_dsp_n
# into the clear of its synchroniser into clk_fh, which must push the
# fall's lead before a clk_fh edge over 8 ns at the slow corner.
set detour_clear [get_pins -quiet {u_reset_dsp_fh.stage2*/RESET_B}]
if {[llength $detour_clear] != 1} { error "reset_window_detour.sdc: [llength $detour_clear] pins match, 1 expected" }
set detour_driver [get_pins -of_objects [get_nets -of_objects $detour_clear] -filter "direction == output"]
set_assigned_delay -net -from $detour_driver -to $detour_clear 3.0
