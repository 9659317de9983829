# Supply pins against revision 2's

# The grid makes the supply pins, so they are compared here rather than
# placed: a grid setting that moves a strap stops the flow at the floorplan.
set block [ord::get_db_block]
set expected {}
set file [open $::env(R3_PINS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lassign $line name use layer x0 y0 x1 y1
  if {$use in {POWER GROUND}} {
    lappend expected "$name $layer $x0 $y0 $x1 $y1"
  }
}
close $file

set built {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend built "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set missing [lmap shape [lsort $expected] {expr {$shape in $built ? [continue] : $shape}}]
set extra [lmap shape [lsort $built] {expr {$shape in $expected ? [continue] : $shape}}]
if {[llength $missing] || [llength $extra]} {
  utl::error FLW 9181 "supply pins differ from revision 2: [llength $missing] missing, such as [lindex $missing 0]; [llength $extra] new, such as [lindex $extra 0]"
}
utl::info FLW 9182 "[llength $built] supply pin shapes as in revision 2"
