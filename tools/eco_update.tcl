# Later change on the routed base, with laypnr: the reference netlist takes
# over the layout, then the routed repair of the base's last stage
# Run by pnr-eco-update through the stock flow's environment.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Cells and wires that still serve stay; new cells are placed beside their
# nets, repaired and routed globally
update_layout -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(SETUP_SLACK_MARGIN) $::env(REFERENCE_NETLIST)

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1

repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "wiring faults [check_wiring]"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_update.odb
write_sdc $::env(RESULTS_DIR)/5_5_eco_update.sdc
