# ID cells kept ahead of the tie repair

# Each stepping bit of the ID register comes from a tie cell of the RTL, with
# one of the other value beside it. The flow's tie repair replaces tie cells
# and the dead-logic sweep takes the unloaded one, so both are dont_touch
# before either runs. The RTL's keep reaches synthesis only.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.g_id\.g_bit\\?\[[0-9]+\\?\]\.g_(one|zero)\.u_(tie|other)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
set expected [expr {[info exists ::env(ID_CELLS)] ? $::env(ID_CELLS) : 0}]
if {$kept != $expected} {
  utl::error FLW 9161 "$kept ID cells in the netlist, $expected expected"
}
utl::info FLW 9162 "$kept ID cells kept"
