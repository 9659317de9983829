# Top level tap cells, then the channels filled

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
source [file join [file dirname [info script]] fill_sites.tcl]

# The channels between the strips take no cells but the clock buffers at the
# partitions' clock pins. Repeaters and even register logic that the repairs
# put there were reached on M7 over DCK and RCK0, where only the
# pass-through may run. So the channels' rows are filled with decap and
# filler cells between the strips, with an opening of CLOCK_OPENING um round
# the clock pin of the band below, in the middle of its north edge. The
# openings are filled too, and the step before the tree empties them for
# its buffers. The rows stay whole, so their rails reach the strips' straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_opening [expr {round($::env(CLOCK_OPENING) / 2.0 * $dbu)}]
lassign $::env(LSC_REGION) region_left region_bottom region_right region_top
set region_bottom [expr {round($region_bottom * $dbu)}]

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set clock_box [[$inst findITerm core_clk] getBBox]
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  }
}
set channels {}
set upper $region_bottom
foreach band [lsort -integer -decreasing -index 0 $bands] {
  lassign $band low high band_left band_right clock_x
  lappend channels [list $high $upper $band_left $band_right $clock_x]
  set upper $low
}
lappend channels [list [[$block getCoreArea] yMin] $upper $band_left $band_right ""]

set channel_cells 0
set opening_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel low high band_left band_right clock_x
    if {[$box yMin] < $low || [$box yMax] > $high} { continue }
    if {$clock_x eq ""} {
      incr channel_cells [fill_free_sites $block $row $band_left $band_right channel_fill]
    } else {
      set opening_left [expr {$clock_x - $half_opening}]
      set opening_right [expr {$clock_x + $half_opening}]
      incr channel_cells [fill_free_sites $block $row $band_left $opening_left channel_fill]
      incr opening_cells [fill_free_sites $block $row $opening_left $opening_right opening_fill]
      incr channel_cells [fill_free_sites $block $row $opening_right $band_right channel_fill]
    }
    break
  }
}
utl::info FLW 9709 "$channel_cells decap and filler cells fill the channels, $opening_cells the openings at the clock pins"
