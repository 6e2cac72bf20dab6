# ---------------------------------------------------------------
# flat_timing_uncertainty.sdc
# Five nanoseconds of clk_dsp setup uncertainty
# ---------------------------------------------------------------

set_clock_uncertainty -setup 5.0 [get_clocks clk_dsp]
