# Revision 3: the settings of revisions 0 to 2, and revision 3's own. Nothing
# here is read by the earlier revisions.

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
R3_DIR := $(FLOW_DIR)/r3

# Floorplan
# Every pin, signal and supply, is revision 2's, read back from its final
# layout (pins/, made by make r3-pins). The tie cells of the ID register keep
# their places in the netlist through the flow's tie repair.
export PRE_FLOORPLAN_TCL = $(R3_DIR)/hooks/keep_id_cells.tcl
export FOOTPRINT_TCL = $(R3_DIR)/hooks/pins.tcl
export R3_PINS = $(R3_DIR)/pins/$(DESIGN_NAME).txt
export POST_PDN_TCL = $(R3_DIR)/hooks/supply_pins.tcl

# Spares
# Clusters where the modules of a later change ended in the main placement,
# each with its own tie cells, and a thin spread over the rest of the level.
# SPARE_INSTANCES names the modules; without screens the placer packs them as
# it does every other module.
export POST_GLOBAL_PLACE_TCL = $(R3_DIR)/hooks/after_place.tcl
export SPARE_TIE_LOADS = 10
export SPARE_SPREAD_CELLS = NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 1 \
  AOI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1

# Memory clock gates
# Each memory clock pin has a clock gate of its own (the memory wrappers),
# placed beside the pin after the main placement (hooks/memory_gates.tcl).
# The gates, not the pins, come off the clock net while the tree is built,
# and the shared after_cts.tcl hangs them on the register tree.
export PRE_CTS_TCL = $(R3_DIR)/hooks/before_cts.tcl
export MEMORY_GATE_CELL = ICGx5_ASAP7_75t_R
