# M5 kept off the memories' pin edges

# The kit's memories have their pins on M4 at one edge, some of them in line
# with the memory's own M4 supply stripes. Reached along M4 from outside, such
# a pin routes clean. Reached from M5, it gets a via whose M4 patch meets a
# stripe, and the first route left 9 spacing markers and a short there that
# the router could not clear. A narrow M5 obstruction over each pin edge
# leaves only the way along M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set reach [expr {round(0.06 * $dbu)}]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  set box [$inst getBBox]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  if {$pin_x eq ""} { continue }
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
  incr count
}
utl::info FLW 9901 "M5 kept off the pin edges of $count memories"
