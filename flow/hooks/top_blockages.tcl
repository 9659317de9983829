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

# Channels between the strips take no cells but the clock buffers at the
# partitions' clock pins. Repeaters and even register logic that the repairs
# put there were reached on M7 over DCK and RCK0. The clock pins sit in the
# middle of each band's north edge, so an opening of CLOCK_OPENING um round
# each of them is blocked apart, and the tree step clears it for the clock
# buffers alone. The tap cells in the channels go, since no other cell is
# left there to need them.
proc block_channel {block dbu x0 y0 x1 y1 openings} {
  set edges [list $x0]
  foreach opening [lsort -integer -index 0 $openings] {
    lappend edges {*}$opening
  }
  lappend edges $x1
  foreach inst [$block getInsts] {
    if {![string match TAP* [$inst getName]]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
    }
  }
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right > $left} {
      create_blockage -region [list [expr {$left / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}

set half_opening [expr {round($::env(CLOCK_OPENING) / 2.0 * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set clock_box [[$inst findITerm core_clk] getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [list [expr {$clock_x - $half_opening}] [expr {$clock_x + $half_opening}]]]
  }
}
set bands [lsort -integer -index 0 $bands]
set upper [expr {round($region_bottom * $dbu)}]
foreach band [lreverse $bands] {
  lassign $band low high band_left band_right opening
  if {$upper > $high} {
    block_channel $block $dbu $band_left $high $band_right $upper [list $opening]
  }
  set upper $low
}
if {$upper > [$core yMin]} {
  block_channel $block $dbu $band_left [$core yMin] $band_right $upper {}
}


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
