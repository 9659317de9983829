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
