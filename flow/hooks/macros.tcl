# Memory macros at the ends of the partition band

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc find_macro {block pattern} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 9201 "macro pattern $pattern matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

if {![info exists ::env(MACRO_GROUPS)]} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Each group is an end (west or east), a distance from that end of the core,
# then instance patterns with orientations, west to east. The kit's macros
# have every pin on their west side, so R0 faces west and MY faces east, and
# a pair facing each other gets a pin channel between them. The macros are as
# tall as most of the band and block M1 to M4, so no wire crosses them from
# west to east: groups stand at the ends, where only that end's pins pass.
set placed {}
set groups {}
foreach group $::env(MACRO_GROUPS) {
  set end [lindex $group 0]
  set distance [lindex $group 1]
  set members [lrange $group 2 end]

  # Offsets within the group, west to east
  set x 0.0
  set previous_faces ""
  set layout {}
  foreach {pattern orientation} $members {
    set inst [find_macro $block $pattern]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set faces [expr {$orientation in {R0 MX} ? "west" : "east"}]
    if {$previous_faces eq "east" && $faces eq "west"} {
      set x [snap [expr {$x + $::env(MACRO_PIN_CHANNEL)}] 0.432]
    } elseif {$previous_faces ne ""} {
      set x [snap [expr {$x + $::env(MACRO_BACK_GAP)}] 0.432]
    }
    lappend layout [list $inst $orientation $faces $x $width]
    set x [expr {$x + $width}]
    set previous_faces $faces
  }
  set group_width $x

  if {$end eq "west"} {
    set origin [snap [expr {$core_left + $distance}] 0.432]
  } else {
    set origin [expr {floor(($core_right - $distance - $group_width) / 0.432) * 0.432}]
  }

  lappend groups [list $origin [expr {$origin + $group_width}] $end]

  # Macro pins sit 0.060 um above a multiple of 0.144 in the macro, so an
  # origin on the 0.048 grid puts them on M4 tracks.
  set y [snap $core_bottom 0.048]
  foreach item $layout {
    lassign $item inst orientation faces offset width
    set macro_x [expr {$origin + $offset}]
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $faces $macro_x $y $width [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
  }
}

# Room in front of the pins
# The hard keep-out round each macro is the gap that the tap cell step cuts
# in the rows (MACRO_ROWS_HALO_X and _Y). In front of its pins each macro also
# gets a band of MACRO_PIN_BAND with a partial blockage, so that the placer
# leaves room there for the hold buffers that the macro inputs will need.
foreach item $placed {
  lassign $item inst faces x y width height
  if {$faces eq "east"} {
    set x0 [expr {$x + $width + $::env(MACRO_ROWS_HALO_X)}]
    set x1 [expr {$x0 + $::env(MACRO_PIN_BAND)}]
  } else {
    set x1 [expr {$x - $::env(MACRO_ROWS_HALO_X)}]
    set x0 [expr {$x1 - $::env(MACRO_PIN_BAND)}]
  }
  create_blockage -region [list $x0 $y $x1 [expr {$y + $height}]] -max_density $::env(MACRO_PIN_DENSITY)
}

# Passage over each group
# Every wire between the pins of that end and the rest of the band runs over
# the group, so cells there are kept sparse to leave the tracks to them.
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_top [expr {[lindex $placed 0 3] + [lindex $placed 0 5] + $::env(MACRO_ROWS_HALO_Y)}]
# The passage reaches MACRO_PASSAGE_ENTRANCE um past the group towards the
# middle of the band, where its wires turn in.
set entrance [expr {[info exists ::env(MACRO_PASSAGE_ENTRANCE)] ? $::env(MACRO_PASSAGE_ENTRANCE) : 0}]
foreach span $groups {
  lassign $span x0 x1 end
  set x0 [expr {$x0 - $::env(MACRO_ROWS_HALO_X) - ($end eq "east" ? $entrance : 0)}]
  set x1 [expr {$x1 + $::env(MACRO_ROWS_HALO_X) + ($end eq "west" ? $entrance : 0)}]
  create_blockage -region [list $x0 $macro_top $x1 $core_top] -max_density $::env(MACRO_PASSAGE_DENSITY)
}
