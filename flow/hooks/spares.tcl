# Spare cells beside the modules that later changes rewrite

# Each screened instance gets SPARE_CELLS (master and count pairs) spread over
# its screen. Inputs are tied low, and dont_touch keeps the resizer off them.
# Spare flops are left out, since a dont_touch flop stops the tree builder.

source [file join [file dirname [info script]] modules.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_pin [lindex $::env(SPARE_TIE) 1]

set group 0
foreach path $::env(SCREEN_INSTANCES) {
  set cells [screen_cells $block $path]
  lassign [screen_box $block $cells] x0 y0 x1 y1

  incr group
  set tie [odb::dbInst_create $block $tie_master "spare${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare${group}_low"]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]
  $tie setPlacementStatus PLACED
  set spares [list $tie]

  set total 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    incr total $count
  }
  set columns [expr {int(ceil(sqrt($total)))}]
  set position 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 9601 "no spare master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "spare${group}_[incr position]"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      set column [expr {$position % $columns}]
      set row [expr {$position / $columns}]
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $columns}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
  }
  set_dont_touch [lmap inst $spares {get_cells [$inst getName]}]
  utl::info FLW 9602 "[expr {[llength $spares] - 1}] spare cells beside $path"
}

# The spares came after the grid's global connection
global_connect
