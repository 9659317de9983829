# Revision 3's hooks and settings, as prerequisites of the stage that reads them

R3_DIR := $(FLOW_DIR)/r3
$(RESULTS_DIR)/2_1_floorplan.odb: $(R3_DIR)/common.mk $(R3_DIR)/$(DESIGN_NAME)/config.mk $(R3_PINS) \
  $(R3_DIR)/hooks/keep_id_cells.tcl $(R3_DIR)/hooks/pins.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(R3_DIR)/hooks/supply_pins.tcl $(R3_DIR)/hooks/top_blockages.tcl \
  $(R3_DIR)/hooks/pdn.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(R3_DIR)/hooks/after_place.tcl $(R3_DIR)/hooks/memory_gates.tcl $(R3_DIR)/hooks/top_after_place.tcl \
  $(R3_DIR)/hooks/spares.tcl $(R3_DIR)/hooks/id_cells.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(R3_DIR)/hooks/top_after_cts.tcl $(R3_DIR)/hooks/before_cts.tcl \
  $(wildcard $(R3_DIR)/$(DESIGN_NAME)/clock_tree.sdc)
$(RESULTS_DIR)/5_1_grt.odb: $(wildcard $(R3_DIR)/hooks/before_grt.tcl)
