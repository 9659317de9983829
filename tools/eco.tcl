# Routed ECO with laypnr: setup, hold and slew on extracted parasitics
# Run by pnr-eco through the stock flow's environment, on the filled route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The fillers go for the repair and come back after it
remove_fillers

# Clock pins first, then the data paths against the tree as it then stands
# A level whose routed tree spreads further than its tree builder's estimate
# sets ROUTED_CLOCK_MAX_SKEW, and the routed rounds are then judged by skew too
set skew_args {}
if {[info exists ::env(ROUTED_CLOCK_MAX_SKEW)]} {
  set skew_args [list -max_skew $::env(ROUTED_CLOCK_MAX_SKEW)]
}
# A level whose clock arrivals across a boundary were set by hand after the
# tree (the top's partition clock pins) sets KEEP_ROUTED_CLOCK_TREE, since
# the routed rounds balance those offsets away
if {![info exists ::env(KEEP_ROUTED_CLOCK_TREE)]} {
  repair_clock_tree -max_slew $::env(CLOCK_MAX_SLEW) {*}$skew_args -extract_args [list -ext_model_file $::env(RCX_RULES)]
}

repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A level may aim some port budgets tighter than the repair's
if {[info exists ::env(ECO_PORT_MARGIN_SDC)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  source $::env(ECO_PORT_MARGIN_HOOK)
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
