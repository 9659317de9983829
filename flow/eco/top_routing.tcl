# Later change at the top, before the netlist update routes anything: the
# base's global routing settings
# The base gave them to its global route step (FASTROUTE_TCL and the corridor
# part of PRE_GLOBAL_ROUTE_TCL); without them the change's routes took the
# corridor's M7 over the partitions, which belongs to the pass-through.

source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list $corridor_left [expr {[$box yMin] / double($dbu)}] \
    $corridor_right [expr {[$box yMax] / double($dbu)}]] -layer M7 -adjustment $::env(CORRIDOR_M7_ADJUSTMENT)
}
