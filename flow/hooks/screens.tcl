# Density screens over the modules that later changes rewrite

source [file join [file dirname [info script]] modules.tcl]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/screens.rpt w]
foreach path $::env(SCREEN_INSTANCES) {
  set cells [screen_cells $block $path]
  if {[llength $cells] == 0} {
    utl::error FLW 9501 "no cells of $path to screen"
  }
  lassign [screen_box $block $cells] x0 y0 x1 y1 area
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {round($::env(SCREEN_DENSITY) * 100)}]
  puts $report [format "%s %.3f %.3f %.3f %.3f %d" $path $x0 $y0 $x1 $y1 [llength $cells]]
  utl::info FLW 9502 [format "screen over %s: %d cells, %.1f um2, box %.1f %.1f %.1f %.1f at %d%%" \
    $path [llength $cells] $area $x0 $y0 $x1 $y1 [expr {round($::env(SCREEN_DENSITY) * 100)}]]
}
close $report
