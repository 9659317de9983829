# ID cells beside their loads

# Each stepping bit's tie cell, and the one of the other value, stand next to
# the first cell that reads the bit, so that the bit's net, and the stub of a
# later flip, stay a few microns long on M2 and M3.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*\.g_bit\\?\[[0-9]+\\?\]\.g_(one|zero))\.u_tie$} [$inst getName] -> bit]} { continue }
  set other [$block findInst "$bit.u_other"]
  if {$other eq "NULL"} {
    utl::error FLW 9191 "no other tie cell beside [$inst getName]"
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  set load ""
  if {$net ne "" && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        break
      }
    }
  }
  if {$load eq ""} {
    utl::error FLW 9192 "[$inst getName] drives no cell"
  }
  lassign [$load getLocation] x y
  $inst setLocation [expr {$x - round(0.5 * $dbu)}] $y
  $inst setPlacementStatus PLACED
  $other setLocation [expr {$x - round(0.5 * $dbu)}] [expr {$y + round(0.27 * $dbu)}]
  $other setPlacementStatus PLACED
  incr pairs
}
if {$pairs * 2 != $::env(ID_CELLS)} {
  utl::error FLW 9193 "$pairs ID cell pairs placed, [expr {$::env(ID_CELLS) / 2}] expected"
}
utl::info FLW 9194 "$pairs ID cell pairs placed beside their loads"
