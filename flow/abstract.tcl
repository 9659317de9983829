# Views of a partition for the top level, routed or, before that, placed

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)

# One corner per session: with two loaded, each view would take the slow
# clock-to-output. The constraints come without port driving cells
# (PORT_DRIVERS=0), which the view would count into every arc.
if {[info exists ::env(SPEF)]} {
  # The SPEF is read again after the constraints, because the timer leaves
  # their port loads out of the delays until it is
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner [string tolower $::env(CORNER)]
set name $::env(DESIGN_NAME)
write_timing_model -cell_name $name -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$::env(CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
