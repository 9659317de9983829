# After the main global placement: spares, then the partial blockages come out

if {[info exists ::env(SCREEN_INSTANCES)]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# The legalizer takes tap and end cells under a partial blockage for errors,
# and the blockages have done their work in global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
