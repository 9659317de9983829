# Each memory clock pin's clock gate beside the pin, after the main placement

# Revision 3 gates every memory clock pin in the memory wrapper. The gate
# goes in front of the pin it drives, outside the macro's keep-out, at the
# pin's height; the detailed placement finds the site. A gate left where the
# placer put it sits between its enable's logic and the pin, and its gated
# clock net, which the tree leaves unbuffered, then runs up to tens of
# microns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round(2.0 * $dbu)}]
set gate_master [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 9813 "no clock gate master $::env(MEMORY_GATE_CELL)"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  set memory_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    set gate NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} { continue }

    # Strength
    # A memory clock pin loads 25 fF. The wrapper's ICGx1 took 150 ps at SS
    # to drive it, which clocked the memories well after the registers and
    # put 130 ps more into the partition view's latest clock path.
    $gate swapMaster $gate_master
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
      set x [expr {[$memory_box xMin] - $gap - $width}]
    } else {
      set x [expr {[$memory_box xMax] + $gap}]
    }
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - $gap))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 9810 [format "%s beside %s/%s at (%.2f, %.2f)" [$gate getName] [$inst getName] \
      [[$iterm getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
  }
}
utl::info FLW 9811 "$count memory clock gates placed beside their pins"
