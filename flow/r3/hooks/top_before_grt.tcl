# Top level before global routing: the shared steps, then the corridor's M7
# cut down the die's whole height

source [file join [file dirname [info script]] .. .. hooks pin_edges.tcl]

# The corridor's M7 belongs to the pass-through over the partitions, so its
# capacity is cut there, to keep other nets off it. Revisions 0 to 2 cut it
# over each partition, and the row of gcells just above each such cut came
# out about three tracks short for the pass-through nets crossing it: 1,077
# tracks in all. Ended on gcell boundaries, the cuts only moved that row.
# One cut from the die's bottom edge to its top has no such row. Without any
# cut no edge was over, but a strip net then ran 46 um down the corridor
# over DCK.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
set_global_routing_region_adjustment [list $corridor_left [expr {[$die yMin] / double($dbu)}] \
  $corridor_right [expr {[$die yMax] / double($dbu)}]] -layer M7 -adjustment $::env(CORRIDOR_M7_ADJUSTMENT)
