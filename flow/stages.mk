# Hooks and settings that the stock flow does not track, as prerequisites of
# the stage that reads them, so that a change reruns that stage onwards.

$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(FLOW_DIR)/common.mk $(FLOW_DIR)/floorplan.mk \
  $(POST_FLOORPLAN_TCL) $(FASTROUTE_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/hooks/macros.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/hooks/pdn.tcl $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(FLOW_DIR)/hooks/scan_stitch.tcl \
  $(FLOW_DIR)/hooks/screens.tcl $(FLOW_DIR)/hooks/modules.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/hooks/spares.tcl $(FLOW_DIR)/hooks/strip_repeaters.tcl
$(RESULTS_DIR)/3_6_place_repair_timing.odb: $(PRE_REPAIR_TIMING_POST_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/hooks/after_cts.tcl
