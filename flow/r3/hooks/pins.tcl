# Pins of revision 2, read back

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Partitions in the stack
# They stand where revisions 0 to 2 have them.
if {[info exists ::env(LSC_BLOCKS)]} {
  foreach {name x y} $::env(LSC_BLOCKS) {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Signal pins
# Each keeps revision 2's layer and box, and is fixed, since the placement's
# pin step places every pin again that is only placed. The supply pins are the
# grid's own straps, which the grid stage checks against the same file.
set file [open $::env(R3_PINS)]
set placed 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign $line name use layer x0 y0 x1 y1
  if {$use in {POWER GROUND}} { continue }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 9171 "revision 2 has a pin $name that the netlist lacks"
  }
  if {[llength [$bterm getBPins]] > 0} {
    utl::error FLW 9172 "pin $name is listed twice"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  incr placed
}
close $file

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 9173 "[llength $unplaced] ports have no pin in revision 2, such as [lindex $unplaced 0]"
}
utl::info FLW 9174 "$placed pins placed as in revision 2"
