# Top level: the M7 gap, wiring kept off the partitions, and strips kept for repeaters

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
set left [expr {round($corridor_left * $dbu)}]
set right [expr {round($corridor_right * $dbu)}]

# M7 gap over the pass-through corridor
# The straps that fall in the corridor, their V6 vias and their pin shapes go.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer ne "M7"} { continue }
      if {[$sbox xMax] > $left && [$sbox xMin] < $right} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [$box xMax] > $left && [$box xMin] < $right} {
        odb::dbBox_destroy $box
      }
    }
  }
}
utl::info FLW 9701 "$removed M7 grid shapes taken out of the pass-through corridor"

# Partitions: M6 and M7 blocked for signals, but M7 in the corridor
# Over a partition only the pass-through may run, on M7 straight to its
# south pins, so M6 is blocked over the corridor too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach layer {M6 M7} {
    set shape [$tech findLayer $layer]
    odb::dbObstruction_create $block $shape [$box xMin] [$box yMin] $left [$box yMax]
    odb::dbObstruction_create $block $shape $right [$box yMin] [$box xMax] [$box yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] $left [$box yMin] $right [$box yMax]
}

# Strips and channels
# They keep their rows for the repeaters of long interface nets, under a
# partial blockage, so that the top's own logic stays in its region.
lassign $::env(LSC_REGION) region_left region_bottom region_right region_top
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
create_blockage -region [list $region_left $core_bottom $region_right $region_bottom] \
  -max_density $::env(STRIP_DENSITY)

# Pass-through registers over the corridor
# The two register stages of the pass-through stay in the part of the top's
# region that lies over the corridor. Left free, the placer spread them over
# the whole region, and the outputs of the western ones went down the west
# strip and along the channels to the corridor, which crowded every channel.
# The region is inclusive, so other cells may still use the room it leaves.
set corridor [odb::dbRegion_create $block pass_through]
$corridor setRegionType INCLUSIVE
odb::dbBox_create $corridor $left [expr {round($region_bottom * $dbu)}] $right [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $corridor pass_through]
set members 0
foreach inst [$block getInsts] {
  if {[string match "$::env(LSC_PASS_THROUGH).*" [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 9702 "$members pass-through cells kept over the corridor"
