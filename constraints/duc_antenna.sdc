# ---------------------------------------------------------------
# duc_antenna.sdc
# Antenna partition timing constraints, both modes
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Modes func and shift; the flow uses flow, which is func with the scan
# controls left free, so that their nets and the shift paths get repaired,
# and abstract, which is flow without drivers for the timing model.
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
    set ring_period 40.0
} else {
    set dsp_period  8.138
    set ring_period 50.0
}

create_clock -name clk_dsp  -period $dsp_period  [get_ports clk_dsp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup [expr {0.03 * $dsp_period}]  [get_clocks clk_dsp]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05                         [all_clocks]

# Clock-pin slew is judged at 150 ps at the typical corner, and slews at
# the slow corner run about 1.5 times those at typical, so every clock
# path is held to 0.2 ns here and the tree is built below that at slow.
set_max_transition -clock_path 0.2 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift mode holds every carrier gate open and selects the scan path.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    # Functional mode keeps the scan path out and the gates on their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------
# The timing model would count a driver into every arc of the view.
if {$mode ne "abstract"} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_ring}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]

# Scan chains by clock
# The partition's resets arrive synchronised, so scan_mode drives nothing
# here and is budgeted like a scan input.
set dsp_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_mode}]
set dsp_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_in  [get_ports {scan_in[4]}]
set ring_scan_out [get_ports {scan_out[4]}]

# ---------------------------------------------------------------
# clk_dsp interface
# ---------------------------------------------------------------
set dsp [at_mean_arrival clk_dsp]

if {$mode eq "shift"} {
    set dsp_inputs [get_ports {rel_* car_* nco_base* rst_dsp_n}]
    set_input_delay  {*}$dsp -max 16.0 [concat $dsp_inputs $dsp_scan_in]
    set_input_delay  {*}$dsp -min 0.0  [concat $dsp_inputs $dsp_scan_in]
    set_output_delay {*}$dsp -max 16.0 [get_ports {dac_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
    set_output_delay {*}$dsp -min 0.0  [get_ports {dac_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
} else {
    # Release stream and scheduler words, launched by top registers at the
    # interface corner
    set_input_delay  {*}$dsp -max 3.1  [get_ports {rel_* car_* nco_base*}]
    set_input_delay  {*}$dsp -min 0.0  [get_ports {rel_* car_* nco_base*}]

    # Synchronised reset, distributed across the top before it arrives
    set_input_delay  {*}$dsp -max 4.0  [get_ports rst_dsp_n]
    set_input_delay  {*}$dsp -min 0.0  [get_ports rst_dsp_n]

    # DAC bus, straight to the top's ports and their 3.7 ns budget
    set_output_delay {*}$dsp -max 4.0  [get_ports dac_*]
    set_output_delay {*}$dsp -min 0.0  [get_ports dac_*]

    # Scan pins
    if {$mode in {flow abstract}} {
        set dsp_scan_in [concat $dsp_scan_in [get_ports scan_en]]
    }
    set_input_delay  {*}$dsp -max [expr {0.4 * $dsp_period}] $dsp_scan_in
    set_input_delay  {*}$dsp -min 0.0                         $dsp_scan_in
    set_output_delay {*}$dsp -max [expr {0.4 * $dsp_period}] $dsp_scan_out
    set_output_delay {*}$dsp -min 0.0                         $dsp_scan_out
}

# ---------------------------------------------------------------
# clk_ring interface
# ---------------------------------------------------------------
set ring [at_mean_arrival clk_ring]

if {$mode eq "shift"} {
    set ring_inputs [get_ports {ring_in_* node_id* rst_ring_n}]
    set_input_delay  {*}$ring -max 16.0 [concat $ring_inputs $ring_scan_in]
    set_input_delay  {*}$ring -min 0.0  [concat $ring_inputs $ring_scan_in]
    set_output_delay {*}$ring -max 16.0 [concat [get_ports ring_out_*] $ring_scan_out]
    set_output_delay {*}$ring -min 0.0  [concat [get_ports ring_out_*] $ring_scan_out]
} else {
    # Register ring and its node strap
    set_input_delay  {*}$ring -max 25.0 [get_ports {ring_in_* node_id*}]
    set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_* node_id*}]
    set_output_delay {*}$ring -max 25.0 [get_ports ring_out_*]
    set_output_delay {*}$ring -min 0.0  [get_ports ring_out_*]

    # Synchronised reset
    set_input_delay  {*}$ring -max 25.0 [get_ports rst_ring_n]
    set_input_delay  {*}$ring -min 0.0  [get_ports rst_ring_n]

    # Scan pins
    set_input_delay  {*}$ring -max [expr {0.4 * $ring_period}] $ring_scan_in
    set_input_delay  {*}$ring -min 0.0                          $ring_scan_in
    set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_scan_out
    set_output_delay {*}$ring -min 0.0                          $ring_scan_out
}

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# Ring words and the lead-in handshake reach the sample clock through
# synchronisers or held data, so one sample period bounds each path.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dsp]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dsp]

# Status words cross back to the ring clock the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
# The clocks are unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_ring]
