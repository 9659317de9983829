# Top level before global routing: the shared steps, then the corridor's M7

source [file join [file dirname [info script]] .. .. hooks pin_edges.tcl]

# The corridor's M7 belongs to the pass-through over the partitions, so its
# capacity is cut there, as in revisions 0 to 2. They cut it over each
# partition alone, and the row of gcells just above each such region's top
# edge came out about three tracks short on M7 for the pass-through nets
# crossing it: 574 edges in all. Ending those regions on gcell boundaries
# only moved that row. One region down the corridor's whole height, from the
# die's bottom edge to its top, leaves no such row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
set_global_routing_region_adjustment [list $corridor_left [expr {[$die yMin] / double($dbu)}] \
  $corridor_right [expr {[$die yMax] / double($dbu)}]] -layer M7 -adjustment $::env(CORRIDOR_M7_ADJUSTMENT)
