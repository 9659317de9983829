# Memory clock gates sized for their pins, and placed beside them where a
# level asks

# Revision 3 gates every memory clock pin in the memory wrapper. A memory
# clock pin loads 25 fF, and the wrapper's ICGx1 took 150 ps at SS to drive
# it, which clocked the memories well after the registers and put 130 ps
# more into the partition view's latest clock path. In RCK the placer keeps
# each gate within a few microns of its pin; set there by hand, in front of
# the pins, the gates and their clock buffers crowded the banks' pin
# channels, and the registers' skew at SS rose from 38.7 to 46.4 ps. DCK's
# placer left one gate 11.9 um from its RAM, so DCK sets
# MEMORY_GATE_BESIDE_PINS and its gates go in front of the pins, outside
# the keep-out, at the pin's height; the detailed placement finds the site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round(2.0 * $dbu)}]
set beside [expr {[info exists ::env(MEMORY_GATE_BESIDE_PINS)] && $::env(MEMORY_GATE_BESIDE_PINS)}]
set gate_master [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 9813 "no clock gate master $::env(MEMORY_GATE_CELL)"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} { continue }
      $gate swapMaster $gate_master
      incr count
      if {!$beside} { continue }

      set memory_box [$inst getBBox]
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
        set x [expr {[$memory_box xMin] - $gap - [$gate_master getWidth]}]
      } else {
        set x [expr {[$memory_box xMax] + $gap}]
      }
      $gate setLocation $x [expr {max([$core yMin], min($pin_y, [$core yMax] - $gap))}]
      $gate setPlacementStatus PLACED
    }
  }
}
utl::info FLW 9811 "$count memory clock gates are $::env(MEMORY_GATE_CELL)"
