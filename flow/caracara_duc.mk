# ---------------------------------------------------------------
# caracara_duc.mk
# Top level settings by flow stage
# ---------------------------------------------------------------

DESIGN                     = caracara_duc
SDC                        = constraints/caracara_duc.sdc
MACROS                     = RM_IHPSG13_2P_512x32_c2_bm_bist duc_antenna
MIN_LAYER                  = Metal1
MAX_LAYER                  = TopMetal1

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
# The partition's memory is read too, as the partition's source names it.
SYNTH_PARAMETERS           =
SYNTH_MACROS               = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SYNTH_BLACK_BOXES          = duc_antenna
SYNTH_KEEP_MODULES         =
SYNTH_PERIOD_NS            = 8.138

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
FLOORPLAN_PIN_LAYER_H      = Metal3
FLOORPLAN_PIN_LAYER_V      = Metal4
FLOORPLAN_CORE_MARGIN      = 3.78
FLOORPLAN_PARTITIONS       = u_antenna0:MY u_antenna1:R0 u_antenna2:MY u_antenna3:R0
FLOORPLAN_PARTITION_HALO   = 1.92
FLOORPLAN_BUFFER_GAP       = 40.32
FLOORPLAN_BUFFER_BAND      = 158.76
FLOORPLAN_ROOT_HEIGHT      = 120.96
FLOORPLAN_ROOT_WIDTH       = 300.0
FLOORPLAN_MACRO_HALO       = 12.0
FLOORPLAN_CLOCK_GATES      = sg13g2_slgcp_1
FLOORPLAN_ROOT_OFFSET      = 30.0
FLOORPLAN_FH_PIN_PITCH     = 3.36
FLOORPLAN_WEST_PINS        = ring_* frame_strobe rst_* scan_en scan_mode clk_ring \
                             scan_in[20] scan_in[21] scan_in[22] scan_in[23] \
                             scan_out[20] scan_out[21] scan_out[22] scan_out[23]

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
# Straps as layer:width:pitch:offset; TopMetal2 stays under 5 um wide
# so that parallel straps need no wide-metal spacing.
PDN_PIN_LAYER              = TopMetal2
PDN_STRAPS                 = TopMetal1:2.2:75.6:13.6 TopMetal2:4.0:75.6:19.0
PDN_SRAM_STRAPS            = Metal5:2.0:20.0:10.0
PDN_BLOCKS                 = duc_antenna

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
PLACE_DENSITY              = 0.60
PLACE_SCAN_CHAINS          = 20:clk_dsp 21:clk_dsp 22:clk_fh 23:clk_ring
PLACE_SCAN_ENABLE          = scan_en
PLACE_SCAN_MAX_LENGTH      = 820
