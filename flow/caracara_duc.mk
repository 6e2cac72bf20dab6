# ---------------------------------------------------------------
# caracara_duc.mk
# Top level settings by flow stage
# ---------------------------------------------------------------

DESIGN                     = caracara_duc
SDC                        = constraints/caracara_duc.sdc
MACROS                     = RM_IHPSG13_2P_512x32_c2_bm_bist duc_antenna
MIN_LAYER                  = Metal1
MAX_LAYER                  = TopMetal1

# Partition views: abstract from the routed partition, abstract_placed
# from its placement for early work
PARTITION_VIEWS           ?= abstract
BLOCK_VIEWS                = $(foreach file,duc_antenna.lef duc_antenna_slow.lib duc_antenna_typ.lib \
                             duc_antenna_fast.lib,$(BUILD_DIR)/duc_antenna/$(PARTITION_VIEWS)/$(file))
BLOCK_LAYOUTS              = $(BUILD_DIR)/duc_antenna/9_final.gds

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
# The partitions' abstracts carry their Metal1 obstruction 0.36 um below
# their edge; at 0.42 the band row's upper rail reached it (4 shorts at
# sign-off, run 7). Two routing tracks clear it and keep the track grid.
FLOORPLAN_BAND_CLEARANCE   = 0.84
FLOORPLAN_PARTITIONS       = u_antenna0:MY u_antenna1:R0 u_antenna2:MY u_antenna3:R0
FLOORPLAN_PARTITION_HALO   = 1.92
FLOORPLAN_BUFFER_GAP       = 40.32
FLOORPLAN_BUFFER_BAND      = 226.80
FLOORPLAN_ROOT_HEIGHT      = 120.96
FLOORPLAN_ROOT_WIDTH       = 300.0
FLOORPLAN_MACRO_HALO       = 12.0
FLOORPLAN_CLOCK_GATES      = sg13g2_slgcp_1
FLOORPLAN_PORT_BUFFER      = sg13g2_buf_4
FLOORPLAN_ROOT_OFFSET      = 30.0
FLOORPLAN_FH_PIN_PITCH     = 3.36
FLOORPLAN_SCAN_PIN_PITCH   = 1.44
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
PLACE_DENSITY              = 0.45
PLACE_BUFFER_GAIN          = 4.0
PLACE_MAX_WIRE_LENGTH      = 800
PLACE_SCAN_CHAINS          = 20:clk_dsp 21:clk_dsp 22:clk_fh 23:clk_ring
PLACE_SCAN_ENABLE          = scan_en
PLACE_SCAN_MAX_LENGTH      = 820

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Clusters over the register areas: the north-west quadrant, the strip
# under the notch and the channel mouths, never in the port-buffer band.
# Extra clusters as name:register pattern:clock:flops:cell*count,...
SPARE_PITCH                = 250
SPARE_REACH                = 250
SPARE_GATES                = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 \
                             sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_4 \
                             sg13g2_dlygate4sd3_1 sg13g2_antennanp
SPARE_FLOP                 = sg13g2_sdfrbpq_1
SPARE_FLOPS                = 2
SPARE_TIE                  = sg13g2_tielo
SPARE_TIE_LOADS            = 8
SPARE_EXTRA                = ring:u_ring_node.*:clk_ring:4:sg13g2_mux2_1*2,sg13g2_a21oi_1*4,sg13g2_nor2_1*4,sg13g2_nand2_1*4,sg13g2_inv_1*2

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Trunk buffers drive about 250 um of wire each; leaf clusters of 8
# sinks meet the kit's fanout limit of 8.
CTS_TRUNK_BUFFER           = sg13g2_buf_16
CTS_TRUNK_PITCH            = 250
CTS_TAP_BUFFER             = sg13g2_buf_8
CTS_CLUSTER_SIZE           = 8
CTS_CLUSTER_DIAMETER       = 60
CTS_BUFFER_DISTANCE        = 150
CTS_BUFFERS                = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER            = sg13g2_buf_16
CTS_HOLD_MARGIN            = 0.05

# Every tree buffer is resized after the build to the smallest of these
# that keeps its slew limit at slow: the build limit at the leaf drivers,
# 20% under the SDC's 0.2 ns, and a tighter one above them. Leaves are
# delayed by chains of the smallest buffer, whose delay follows the rest
# of the tree across corners.
CTS_SIZES                  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_MAX_SLEW               = 0.16
CTS_INNER_SLEW             = 0.08
CTS_DELAY_CELL             = sg13g2_buf_1
# Top leaves aim under the partitions' mean by the allowance (ns), since
# at global route they came about 0.2 ns later than at this stage and the
# partition ports 0.1 ns earlier. No top register is aimed later than the
# insertion limit of 5.1 ns less 0.3 ns.
CTS_ROUTE_ALLOWANCE        = 0.15
CTS_MAX_INSERTION          = 4.8
# No top leaf aims later than this (ns at slow, placement estimate), so
# that the mean arrival at the top's registers stays within 0.1 ns of the
# published 3.588 ns. On run 18's placement the routed mean came 0.03 to
# 0.06 ns under this stage's estimate.
CTS_LEAF_LATEST            = 3.65
# Band trunks serve the sinks between the frame-buffer rows. On the slower
# clocks' chains from their pins, and to the partitions' clk_ring pins,
# loads beyond this reach (um) get buffers whatever the estimate.
CTS_BAND_MACROS            = RM_IHPSG13_2P_512x32*
CTS_FAR_REACH              = 200
# Slower-clock nets with loads further than the reach (um) get a buffered
# chain, a buffer every pitch.
CTS_CHAIN_REACH            = 400
CTS_CHAIN_PITCH            = 200

# The leaves are balanced to the partition's own tree latency.
CTS_INPUTS                 = $(BUILD_DIR)/duc_antenna/$(PARTITION_VIEWS)/duc_antenna_latency_slow.txt

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
ROUTE_LAYER_ADJUSTMENTS    = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15 TopMetal1:0.15
ROUTE_FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_END_ITERATION        = 64
ROUTE_SETUP_MARGIN         = 0.3
ROUTE_HOLD_MARGIN          = 0.15
# Extraction read frame buffer 1's read enable 29% slower than the
# global-route estimate that was repaired with 20% (run 7).
ROUTE_SLEW_MARGIN          = 35
ROUTE_CAP_MARGIN           = 40
# The checker leaves out the frame buffers' own metal behind each input,
# and each pin's own metal on the routed nets, so the frame buffers'
# inputs get a diode before global routing, and any pin within 5% of the
# antenna limit one after detailed routing.
ROUTE_MACRO_DIODE          = sg13g2_antennanp A
ROUTE_ANTENNA_MARGIN       = 5
