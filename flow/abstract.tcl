# Views of a placed partition for the top level

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner per session: with two loaded, each view would take the slow
# clock-to-output. The constraints come without port driving cells
# (PORT_DRIVERS=0), which the view would count into every arc.
set corner [string tolower $::env(CORNER)]
set name $::env(DESIGN_NAME)
write_timing_model -cell_name $name -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$::env(CORNER) eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
