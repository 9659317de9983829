# Settings shared by rck, dck and lsc

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/floorplan.mk

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/$(DESIGN_NAME)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc

# Corners
# Repair works at the slow and the fast corner together. CORNER still names
# the single corner of the placed timing report and of each view. At the top,
# each corner takes the partitions' views of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _wc.lib,_bc.lib,$(ADDITIONAL_LIBS))
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/hooks/rc.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# DFFHQx4 has no scan twin. The platform sets this list after the design's
# settings, so it is overridden here; a level adds its own in LEVEL_DONT_USE.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DFFASRHQN* \
  $(LEVEL_DONT_USE)

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/hooks/pins.tcl
export PIN_LAYERS = M4 M5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.27
export MACRO_PLACE_HALO = 1.0 1.0
export PDN_TCL = $(FLOW_DIR)/hooks/pdn.tcl
export PDN_M5_PITCH = 5.4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/after_place.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/hooks/dont_use.tcl

# Spares for a later change: simple gates and buffers, no flops
export SCREEN_DENSITY = 0.30
export SCREEN_RESERVE = 40
export SPARE_TIE = TIELOx1_ASAP7_75t_R L
export SPARE_CELLS = NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 INVx1_ASAP7_75t_R 8 \
  AOI22x1_ASAP7_75t_R 4 OAI22x1_ASAP7_75t_R 4 XOR2x1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 4

# Clock tree
# The memories' clock pins are off the net while the tree is built and go on
# the register tree after it. The constraints are then read again, so that
# port budgets count from the tree's mean arrival, and timing is repaired.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/before_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)
# A leaf cluster stays on one side of a memory: one that held registers both
# in a pin channel and above the memories had its wire go over them, and its
# clock pins reached 73 ps of slew at the typical corner.
export CTS_CLUSTER_DIAMETER = 20
# Skew over all registers, and the slew at their clock pins at the slow
# corner, which keeps them under 60 ps at the typical one
export CLOCK_MAX_SKEW = 25
export CLOCK_MAX_SLEW = 50

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pin_edges.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
# The kit's memories have a LEF and a timing view but no layout
export GDS_ALLOW_EMPTY = fake.*
