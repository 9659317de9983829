# Top level before global routing: the shared steps, then the corridor's M7

source [file join [file dirname [info script]] pin_edges.tcl]

# Over the partitions the corridor's M7 is the pass-through's, one track in
# two for its 514 south-going nets. Global routing sees about half of it there
# (with the 0.25 it takes off every layer), so
# that no other net is planned over a partition, as seven nets to DCK's north
# pins and the channels had been.
set block [ord::get_db_block]
lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set_global_routing_region_adjustment [list $corridor_left [expr {[$box yMin] / double($dbu)}] \
    $corridor_right [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment $::env(CORRIDOR_M7_ADJUSTMENT)
}
