# First global placement, then the chains and the screens

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]

if {[info exists ::env(SCREEN_INSTANCES)]} {
  source [file join [file dirname [info script]] screens.tcl]
}
