# Top level: its own logic in a region along the north edge, the partitions
# stacked below as hard blocks

export DESIGN_NAME = lsc
export DESIGN_NICKNAME = lsc
include $(dir $(DESIGN_CONFIG))../common.mk

export DIE_AREA = $(LSC_DIE_AREA)
export CORE_AREA = $(LSC_CORE_AREA)
export LSC_BLOCKS LSC_REGION LSC_CORRIDOR

# Partition views from their routed databases, each corner's own Liberty
PARTITIONS = $(PROJECT_DIR)/build/flow
# Revision 1 of the top is laid out over revision 1 of RCK
RCK_VARIANT ?= base
export ADDITIONAL_LEFS = $(PARTITIONS)/rck/results/asap7/rck/$(RCK_VARIANT)/rck.lef \
  $(PARTITIONS)/dck/results/asap7/dck/base/dck.lef
export ADDITIONAL_LIBS = $(PARTITIONS)/rck/results/asap7/rck/$(RCK_VARIANT)/rck_wc.lib \
  $(PARTITIONS)/dck/results/asap7/dck/base/dck_wc.lib
export ADDITIONAL_GDS = $(PARTITIONS)/rck/results/asap7/rck/$(RCK_VARIANT)/6_final.gds \
  $(PARTITIONS)/dck/results/asap7/dck/base/6_final.gds

# Pins
# Range taps line up with the partitions' own tap pins. The Doppler taps enter
# between DCK and the north edge, since DCK takes them on its north edge. The
# pass-through runs on M7 in the middle of the north and south edges.
export PIN_ALIGN = tap_r*
export PIN_REGIONS = {west $(LSC_DCK_SPAN) tap_d_a_*} {east $(LSC_DCK_SPAN) tap_d_b_*}
export PIN_WEST = tap_r*_a_*
export PIN_EAST = tap_r*_b_*
export PIN_CORRIDOR = north {pt_in_data* pt_in_valid pt_in_credit} south {pt_out_data* pt_out_valid pt_out_credit}
export PIN_NORTH = flt_* s_axil_* scan_* test_mode core_rst_n cfg_rst_n
export PIN_CLOCK = core_clk cfg_clk dsp_clk
export PIN_LAYERS = {M4 M6} M5

# Floorplan: the partitions are placed with the pins; the grid adds M6 and M7
export PDN_M6_PITCH = 10.8
export PDN_M7_PITCH = 10.8
export PDN_PARTITION_M6_PITCH = 2.7
export PDN_PARTITION_M6_WIDTH = 0.576
export PDN_PARTITION_M6_OFFSET = 0.5
export POST_PDN_TCL = $(FLOW_DIR)/hooks/top_blockages.tcl
export LSC_PASS_THROUGH = u_passthru
export STRIP_DENSITY = 20
export CLOCK_OPENING = 6
export TAPCELL_TCL = $(FLOW_DIR)/hooks/top_tapcell.tcl
export CLOCK_OPENING_HEIGHT = 3.0
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/top_before_cts.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27

# Placement
# The top's port buffers and small buffers come in LVT and RVT only. In SLVT
# they took the top over the specification's share of SLVT cells; the large
# SLVT repeaters stay, for the long nets up the strips.
LEVEL_DONT_USE = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL HB*_ASAP7_75t_SL \
  INV*_ASAP7_75t_SL
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/top_after_place.tcl
# Repeaters on the partitions' interface nets, up the strips
export STRIP_REPEATER = BUFx16f_ASAP7_75t_SL
export STRIP_REPEATER_PITCH = 70
export STRIP_SPARES = 22
# scan_en is held by case analysis in every mode, so the repairs never build
# its tree again once it is taken out: its nets keep the placement's buffers.
export STRIP_KEEP_PINS = scan_en

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/hooks/top_after_cts.tcl
export CFG_CLK_DELAY_CELL = BUFx4_ASAP7_75t_R
export CFG_CLK_LEAD = 40
export HOLD_BUFFER_PERCENT = 40

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MAX_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_DIR)/hooks/top_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/top_before_grt.tcl
export CORRIDOR_M7_ADJUSTMENT = 0.15
# The channel above DCK, where its north taps meet the corridor's east edge,
# stays over capacity, and the detailed router is left to clear it.
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The repair after global routing took the top from 900 gcell edges short of
# tracks to 7,444, through its incremental reroute, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1

# Scan: the top's own chains
export SCAN_CHAINS = core_clk {30 31 32} cfg_clk 33 dsp_clk {34 35}
# Pass-through bits in each tile of rows (hooks/top_after_place.tcl)
export BITS_PER_TILE = 52

# Later change: a register on the AXI4-Lite block
export SCREEN_INSTANCES = u_regs

# Routed repair
export ECO_PORT_MARGIN_SDC = $(FLOW_DIR)/lsc/flat_margin.sdc
export ECO_PORT_MARGIN_HOOK = $(FLOW_DIR)/hooks/port_margin.tcl

# Revision 1
# A change this small may buy slack with area: at the default price the
# repair left the AXI4-Lite read path through FIRST_FAIL's word 7 ps short.
export ECO_AREA_PER_PERIOD = 20
# The change's cells in the region, its long nets up the east strip on the
# spare repeaters, its flops on the top's own clock leaves, and its routes
# kept off the partitions (flow/eco/top_routing.tcl, top_cells.tcl)
export ECO_BEFORE_UPDATE_TCL = $(FLOW_DIR)/eco/top_routing.tcl
export ECO_AFTER_UPDATE_TCL = $(FLOW_DIR)/eco/top_cells.tcl
# Setup is left to the routed repair on extracted wires: on the placement
# estimate the repair took 72 buffers for read and write paths of the
# register block that met timing once routed, by resizing alone
export ECO_ROUTED_SETUP_ONLY = 1
