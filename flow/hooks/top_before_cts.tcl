# Top level before the tree: the shared steps, then the channel openings at
# the partitions' clock pins cleared for the tree's buffers

source [file join [file dirname [info script]] before_cts.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_opening [expr {round($::env(CLOCK_OPENING) / 2.0 * $dbu)}]
set openings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_box [[$inst findITerm core_clk] getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    lappend openings [list [expr {$clock_x - $half_opening}] [expr {$clock_x + $half_opening}]]
  }
}
set cleared {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box xMax]] in $openings} {
    lappend cleared $blockage
  }
}
foreach blockage $cleared {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 9708 "[llength $cleared] channel openings cleared for the clock tree"
