# ---------------------------------------------------------------
# caracara_duc.sdc
# Top level timing constraints, both modes
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Modes func and shift; the flow uses flow, which is func with the scan
# controls left free, so that their nets and the shift paths get repaired.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
    set mode $::env(FLOW_SDC_MODE)
}

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
if {$mode eq "shift"} {
    set dsp_period  40.0
    set fh_period   40.0
    set ring_period 40.0
} else {
    set dsp_period  8.138
    set fh_period   16.276
    set ring_period 50.0
}

create_clock -name clk_dsp  -period $dsp_period  [get_ports clk_dsp]
create_clock -name clk_fh   -period $fh_period   [get_ports clk_fh]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup [expr {0.03 * $dsp_period}]  [get_clocks clk_dsp]
set_clock_uncertainty -setup [expr {0.03 * $fh_period}]   [get_clocks clk_fh]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05                          [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The tree is built to this clock-path limit at the slow corner, which
# keeps clock-pin slew well under 150 ps at the typical corner.
set_max_transition -clock_path 0.2 [all_clocks]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift mode holds every antenna and carrier gate open and selects the scan path.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode lets the reset pins reach the flops directly.
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    # Functional mode keeps the scan path out and the gates on their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset bypass out.
    set_case_analysis 0 [get_ports scan_mode]
}

# ---------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_fh clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports dac*]

# Scan chains by clock: five a partition, then the top's own four
set dsp_scan  {}
set ring_scan {}
foreach partition {0 1 2 3} {
    foreach bit {0 1 2 3} {
        lappend dsp_scan [expr {5 * $partition + $bit}]
    }
    lappend ring_scan [expr {5 * $partition + 4}]
}
lappend dsp_scan 20 21
set fh_scan 22
lappend ring_scan 23

proc scan_ports {direction bits} {
    return [get_ports [lmap bit $bits {format "scan_%s\[%d\]" $direction $bit}]]
}

# ---------------------------------------------------------------
# clk_dsp interface
# ---------------------------------------------------------------
set dsp [at_mean_arrival clk_dsp]

if {$mode eq "shift"} {
    set_input_delay  {*}$dsp -max 16.0 [concat [get_ports frame_strobe] [scan_ports in $dsp_scan]]
    set_input_delay  {*}$dsp -min 0.0  [concat [get_ports frame_strobe] [scan_ports in $dsp_scan]]
    set_output_delay {*}$dsp -max 16.0 [concat [get_ports dac*] [scan_ports out $dsp_scan]]
    set_output_delay {*}$dsp -min 0.0  [concat [get_ports dac*] [scan_ports out $dsp_scan]]
} else {
    # Radio frame strobe
    set_input_delay  {*}$dsp -max 4.1 [get_ports frame_strobe]
    set_input_delay  {*}$dsp -min 0.0 [get_ports frame_strobe]

    # DAC buses to the transmit block across the die
    set_output_delay {*}$dsp -max 3.7 [get_ports dac*]
    set_output_delay {*}$dsp -min 0.0 [get_ports dac*]

    # Scan pins
    set dsp_scan_in [scan_ports in $dsp_scan]
    if {$mode eq "flow"} {
        # The scan controls are static in both modes, and their budget is
        # counted from the mean leaf arrival while the gates they reach are
        # clocked at the root, so the flow gives them the whole period
        # rather than repair their fanout for a budget that no mode has.
        set_input_delay {*}$dsp 0.0 [get_ports {scan_en scan_mode}]
    }
    set_input_delay  {*}$dsp -max [expr {0.4 * $dsp_period}] $dsp_scan_in
    set_input_delay  {*}$dsp -min 0.0                         $dsp_scan_in
    set_output_delay {*}$dsp -max [expr {0.4 * $dsp_period}] [scan_ports out $dsp_scan]
    set_output_delay {*}$dsp -min 0.0                         [scan_ports out $dsp_scan]
}

# ---------------------------------------------------------------
# clk_fh interface
# ---------------------------------------------------------------
set fh [at_mean_arrival clk_fh]

if {$mode eq "shift"} {
    set_input_delay  {*}$fh -max 16.0 [concat [get_ports fh_*] [scan_ports in $fh_scan]]
    set_input_delay  {*}$fh -min 0.0  [concat [get_ports fh_*] [scan_ports in $fh_scan]]
    set_output_delay {*}$fh -max 16.0 [scan_ports out $fh_scan]
    set_output_delay {*}$fh -min 0.0  [scan_ports out $fh_scan]
} else {
    # Fronthaul words from the abutting PHY
    set_input_delay  {*}$fh -max 5.7 [get_ports fh_*]
    set_input_delay  {*}$fh -min 0.0 [get_ports fh_*]

    # Scan pins
    set_input_delay  {*}$fh -max [expr {0.4 * $fh_period}] [scan_ports in $fh_scan]
    set_input_delay  {*}$fh -min 0.0                        [scan_ports in $fh_scan]
    set_output_delay {*}$fh -max [expr {0.4 * $fh_period}] [scan_ports out $fh_scan]
    set_output_delay {*}$fh -min 0.0                        [scan_ports out $fh_scan]
}

# ---------------------------------------------------------------
# clk_ring interface
# ---------------------------------------------------------------
set ring [at_mean_arrival clk_ring]

if {$mode eq "shift"} {
    set_input_delay  {*}$ring -max 16.0 [concat [get_ports ring_in_*] [scan_ports in $ring_scan]]
    set_input_delay  {*}$ring -min 0.0  [concat [get_ports ring_in_*] [scan_ports in $ring_scan]]
    set_output_delay {*}$ring -max 16.0 [concat [get_ports ring_out_*] [scan_ports out $ring_scan]]
    set_output_delay {*}$ring -min 0.0  [concat [get_ports ring_out_*] [scan_ports out $ring_scan]]
} else {
    # Register ring
    set_input_delay  {*}$ring -max 25.0 [get_ports ring_in_*]
    set_input_delay  {*}$ring -min 0.0  [get_ports ring_in_*]
    set_output_delay {*}$ring -max 25.0 [get_ports ring_out_*]
    set_output_delay {*}$ring -min 0.0  [get_ports ring_out_*]

    # Scan pins
    set_input_delay  {*}$ring -max [expr {0.4 * $ring_period}] [scan_ports in $ring_scan]
    set_input_delay  {*}$ring -min 0.0                          [scan_ports in $ring_scan]
    set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [scan_ports out $ring_scan]
    set_output_delay {*}$ring -min 0.0                          [scan_ports out $ring_scan]
}

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# Each pin is referred to its own clock only so that every input has a
# delay; the bound below is what times it.
set_input_delay -clock clk_dsp  0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_fh   0.0 [get_ports rst_fh_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]

# Each reset pin is asynchronous: it clears its synchronisers at once and
# is released through them, so one sample period bounds it.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_fh_n rst_ring_n}]
# The reset pins have no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_dsp_n rst_fh_n rst_ring_n}]

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# Completion events and their held data reach the sample clock from the
# fronthaul clock through a toggle synchroniser, and the acknowledge of the
# period index crossing through a synchroniser, so one sample period
# bounds each path.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fh] -to [get_clocks clk_dsp]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_fh] -to [get_clocks clk_dsp]

# The period index crosses to the fronthaul clock as a held bus with a
# toggle, which waits for the acknowledge above before it toggles again.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fh]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fh]

# Ring words, enables, the lead-in handshake and the acknowledge of the
# index crossing to the ring clock reach the sample clock through
# synchronisers or held data. The bound, below one sample period, also
# holds the bits of one CARRIER_ENABLE or RELEASE_OFFSET write close
# together: duc_word_sync relies on their first stages taking them at most
# one edge apart, which make check-word-spread reads on the routed top.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]

# Status counts and the period index cross to the ring clock in Gray code
# or as held data with an acknowledged toggle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]

# The flow's own mode leaves the scan controls free. Both sign-off modes
# hold them by case analysis, so their paths into the fronthaul and ring
# domains exist only here, where the crossing bound above would also count
# the latency of the reference register at the mean clk_dsp arrival.
if {$mode eq "flow"} {
    set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks {clk_fh clk_ring}]
}

# Receiver counts cross to the ring clock in Gray code.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fh] -to [get_clocks clk_ring]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_fh] -to [get_clocks clk_ring]
