# ---------------------------------------------------------------
# duc_antenna.mk
# Antenna partition settings by flow stage
# ---------------------------------------------------------------

DESIGN                     = duc_antenna
SDC                        = constraints/duc_antenna.sdc
MACROS                     = RM_IHPSG13_2P_256x32_c2_bm_bist
MIN_LAYER                  = Metal1
MAX_LAYER                  = Metal5

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
SYNTH_PARAMETERS           = $(if $(HB1_TAPS),HB1_TAPS=$(HB1_TAPS))
SYNTH_MACROS               = $(MACROS)
SYNTH_BLACK_BOXES          =
SYNTH_KEEP_MODULES         =
SYNTH_PERIOD_NS            = 8.138

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# Core width and height in um. The outline is a fixed input from release
# 1.5 on: release 1.3's core (die 996.96 x 1236.06 um), so that the block's
# box stays 4098.72 x 2562.84 um and no pin moves between releases. Left
# empty, the floorplan would size the core from the netlist, which in
# release 1.4 came out one site narrower and moved every south pin.
FLOORPLAN_CORE_SIZE        = 987.36 1228.50
FLOORPLAN_PIN_LAYER_H      = Metal3
FLOORPLAN_PIN_LAYER_V      = Metal4
FLOORPLAN_MARGIN_X         = 4.80
FLOORPLAN_MARGIN_Y         = 3.78
FLOORPLAN_MACRO_HALO       = 12.0
FLOORPLAN_INTERFACE_WIDTH  = 150.0
FLOORPLAN_CORNER_SPAN      = 200.0
FLOORPLAN_CLOCK_PIN_HEIGHT = 0.62
FLOORPLAN_NORTH_PINS       = rel_* car_* nco_base* rst_dsp_n
FLOORPLAN_WEST_PINS        = ring_* node_id* scan_* rst_ring_n clk_ring
FLOORPLAN_SOUTH_PINS       = dac_*
FLOORPLAN_DAC_PIN_PITCH    = 7.68

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
# Straps as layer:width:pitch:offset
PDN_PIN_LAYER              = TopMetal1
PDN_STRAPS                 = TopMetal1:2.2:75.6:13.6
PDN_SRAM_STRAPS            = Metal5:2.0:20.0:10.0
PDN_BLOCKS                 =

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
# No gain buffering: its buffers drove wide data fanouts that timing
# did not need and switched with them, 4.9 mW in release 1.3.
PLACE_DENSITY              = 0.60
PLACE_BUFFER_GAIN          = 0
PLACE_MAX_WIRE_LENGTH      = 0
PLACE_SCAN_CHAINS          = 0:clk_dsp 1:clk_dsp 2:clk_dsp 3:clk_dsp 4:clk_ring
PLACE_SCAN_ENABLE          = scan_en
PLACE_SCAN_MAX_LENGTH      = 820

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Clusters on a grid over the register areas, each with the gate mix and
# two flops of the domain around it; every register lies within the
# reach (um, Manhattan) of a cluster and of a flop of its own clock.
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
SPARE_EXTRA                = dac:dac_data*:clk_dsp:8:sg13g2_mux2_1*32,sg13g2_buf_1*12,sg13g2_buf_4*2,sg13g2_dlygate4sd3_1*2 \
                             ring:u_ring_node.*:clk_ring:4:sg13g2_mux2_1*2,sg13g2_a21oi_1*4,sg13g2_nor2_1*4,sg13g2_nand2_1*4,sg13g2_inv_1*2

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# Leaf clusters of 8 sinks meet the kit's fanout limit of 8. A buffer
# every 300 um gives one repeater across the 997 x 1236 um partition at
# most between the branch points of a balanced tree.
CTS_CLUSTER_SIZE           = 8
CTS_CLUSTER_DIAMETER       = 60
CTS_BUFFER_DISTANCE        = 300
CTS_BUFFERS                = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER            = sg13g2_buf_16
CTS_HOLD_MARGIN            = 0.05

# The builder adds no dummy loads. Every tree buffer is then made the
# smallest of the sizes that keeps its slew limit at the slow corner:
# the build limit for a leaf driver (the SDC's clock-path 0.2 ns less
# 20%) and half of it above the leaves, which keeps the levels short.
CTS_LEAF_BUFFER            =
CTS_DUMMY_LOADS            = 0
CTS_SIZES                  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_MAX_SLEW               = 0.16
CTS_INNER_SLEW             = 0.08

# Branch means within the tolerance (ns) of the gated registers' mean
# stay as built, and a leaf earlier than the target by more than the
# early-leaf margin gets a delay buffer. The root wire length is in um.
CTS_GATE_BUFFER            = sg13g2_buf_8
CTS_DELAY_BUFFER           = sg13g2_buf_2
CTS_BALANCE_TOLERANCE      = 0.05
CTS_EARLY_LEAF             = 0.08
CTS_ROOT_WIRE_LENGTH       = 300

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
ROUTE_LAYER_ADJUSTMENTS    = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
ROUTE_FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_END_ITERATION        = 64
# Without gain buffering the reset's recovery paths bind at global
# route; the margin buffers them there, on a net that never toggles in
# service.
ROUTE_SETUP_MARGIN         = 0.2
ROUTE_HOLD_MARGIN          = 0.15
ROUTE_SLEW_MARGIN          = 20
ROUTE_CAP_MARGIN           = 40
# The checker leaves out the SRAMs' own metal behind each input, so
# their inputs get a diode before global routing.
ROUTE_MACRO_DIODE          = sg13g2_antennanp A
