# Spare clusters where the modules of a later change ended, and a thin spread

# Every group of at most SPARE_TIE_LOADS spares gets a tie cell of its own in
# its middle, so that no tie net runs far. The router holds those nets to M2
# and M3, and a later change that takes a spare touches no other layer.
# Inputs are tied low and dont_touch keeps the repairs off them. Spare flops
# are left out, since a dont_touch flop stops the tree builder.

source [file join [file dirname [info script]] .. .. hooks modules.tcl]

# Hooks are sourced inside a procedure, so what spare_group shares is global
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_tie_master [$::spare_db findMaster [lindex $::env(SPARE_TIE) 0]]
set ::spare_tie_pin [lindex $::env(SPARE_TIE) 1]
set ::spares {}
set block $::spare_block
set dbu [$block getDbUnitsPerMicron]

# Where the level's own cells may go: the core, or the top's region
if {[info exists ::env(LSC_REGION)]} {
  lassign $::env(LSC_REGION) area_left area_bottom area_right area_top
} else {
  set core [$block getCoreArea]
  set area_left [expr {[$core xMin] / double($dbu)}]
  set area_bottom [expr {[$core yMin] / double($dbu)}]
  set area_right [expr {[$core xMax] / double($dbu)}]
  set area_top [expr {[$core yMax] / double($dbu)}]
}

# Macros and their halos, which no spare may fall on
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 1}] \
    [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 1}]]
}

proc clear_of {keepouts x y} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# One group: masters and counts, laid out in columns a micron apart and two
# rows apart, around the centre, with a tie cell for each SPARE_TIE_LOADS
proc spare_group {group cells centre_x centre_y} {
  set block $::spare_block
  set db $::spare_db
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 9601 "no spare master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend names $master_name
    }
  }
  set total [llength $names]
  set ties [expr {($total + $::env(SPARE_TIE_LOADS) - 1) / $::env(SPARE_TIE_LOADS)}]
  set columns [expr {int(ceil(sqrt(($total + $ties) * 2.0)))}]
  set rows [expr {int(ceil(($total + $ties) / double($columns)))}]
  set pitch_x 1.0
  set pitch_y 0.54
  set slots {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend slots [list [expr {$centre_x + ($column - ($columns - 1) / 2.0) * $pitch_x}] \
        [expr {$centre_y + ($row - ($rows - 1) / 2.0) * $pitch_y}]]
    }
  }

  # Ties take the slots in the middle of their share of the group
  set position 0
  set slot 0
  for {set tie 0} {$tie < $ties} {incr tie} {
    set first [expr {$tie * $::env(SPARE_TIE_LOADS)}]
    set last [expr {min($total, $first + $::env(SPARE_TIE_LOADS)) - 1}]
    set share [expr {$last - $first + 2}]
    set tie_slot [expr {$slot + $share / 2}]
    set tie_inst [odb::dbInst_create $block $::spare_tie_master "spare${group}_tie[expr {$tie + 1}]"]
    set tie_net [odb::dbNet_create $block "spare${group}_low[expr {$tie + 1}]"]
    [$tie_inst findITerm $::spare_tie_pin] connect $tie_net
    lassign [lindex $slots $tie_slot] x y
    $tie_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie_inst setPlacementStatus PLACED
    lappend ::spares $tie_inst
    for {set index $first} {$index <= $last} {incr index} {
      if {$slot == $tie_slot} { incr slot }
      set master [$db findMaster [lindex $names $index]]
      set inst [odb::dbInst_create $block $master "spare${group}_[incr position]"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lassign [lindex $slots $slot] x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend ::spares $inst
      incr slot
    }
    if {$slot == $tie_slot} { incr slot }
  }
  return $total
}

# Clusters
# Each sits at the median of its module's cells as the main placement left
# them, kept inside the area the level's own cells may use.
set group 0
set cluster_boxes {}
if {[info exists ::env(SPARE_INSTANCES)]} {
  foreach path $::env(SPARE_INSTANCES) {
    set cells [screen_cells $block $path]
    if {[llength $cells] == 0} {
      utl::error FLW 9602 "no cells of $path for its spares"
    }
    set xs {}
    set ys {}
    foreach inst $cells {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
    set x [expr {max($area_left + 5, min($area_right - 5, $x))}]
    set y [expr {max($area_bottom + 2, min($area_top - 2, $y))}]
    set count [spare_group [incr group] $::env(SPARE_CELLS) $x $y]
    lappend cluster_boxes [list [expr {$x - 10}] [expr {$y - 5}] [expr {$x + 10}] [expr {$y + 5}]]
    utl::info FLW 9603 [format "%d spares beside %s at %.1f %.1f, the median of its %d cells" $count $path $x $y [llength $cells]]
  }
}

# Spread
# SPARE_SPREAD gives columns and rows of small groups over the area, clear of
# macros and of the clusters.
if {[info exists ::env(SPARE_SPREAD)]} {
  lassign $::env(SPARE_SPREAD) columns rows
  set spread 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$area_left + ($column + 0.5) * ($area_right - $area_left) / $columns}]
      set y [expr {$area_bottom + ($row + 0.5) * ($area_top - $area_bottom) / $rows}]
      if {![clear_of [concat $keepouts $cluster_boxes] $x $y]} { continue }
      incr spread [spare_group [incr group] $::env(SPARE_SPREAD_CELLS) $x $y]
    }
  }
  utl::info FLW 9604 "$spread spares spread over the level"
}

set_dont_touch [lmap inst $::spares {get_cells [$inst getName]}]
utl::info FLW 9605 "[llength $::spares] spare and tie cells in $group groups"

# The spares came after the grid's global connection
global_connect
