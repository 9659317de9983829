# Pin placement by interface and edge

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc is_placed {bterm} {
  return [expr {[$bterm getFirstPinPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Partitions in the stack
# They are placed here, ahead of the pins, so that die pins can line up with theirs.
if {[info exists ::env(LSC_BLOCKS)]} {
  foreach {name x y} $::env(LSC_BLOCKS) {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Pass-through bus in the middle of the north and south edges
# The bits are spread evenly over the corridor's M7 tracks, in bit order, so
# the bus runs straight down over the partitions.
if {[info exists ::env(PIN_CORRIDOR)]} {
  lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
  foreach {edge patterns} $::env(PIN_CORRIDOR) {
    set names [port_names $patterns]
    set tracks [expr {int(($corridor_right - $corridor_left) / 0.064 / [llength $names])}]
    set pitch [expr {$tracks * 0.064}]
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    set x [expr {$corridor_left + 0.016 + 0.064}]
    foreach name $names {
      if {$x > $corridor_right} {
        utl::error FLW 9101 "pass-through corridor is full at $name"
      }
      place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
  }
}

# Die pins in line with partition pins
# A port whose net ends on a partition pin of the facing edge is placed level
# with that pin, so the wire crosses the strip straight on the same layer.
set aligned 0
if {[info exists ::env(PIN_ALIGN)]} {
  foreach name [port_names $::env(PIN_ALIGN)] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} { continue }
      foreach mpin [[$iterm getMTerm] getMPins] {
        set box [lindex [$mpin getGeometry] 0]
        set layer [[$box getTechLayer] getName]
      }
      if {[$box xMin] == 0} {
        set x 0.0
      } elseif {[$box xMax] == [[$inst getMaster] getWidth]} {
        set x $die_width
      } else {
        continue
      }
      set origin [$inst getLocation]
      set centre_y [expr {([lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]
      place_pin -pin_name $name -layer $layer -location [list $x $centre_y] -force_to_die_boundary
      incr aligned
      break
    }
  }
  utl::info FLW 9102 "$aligned die pins placed level with partition pins"
}

# Pins held to part of an edge
# PIN_REGIONS holds lists of edge, start and end in microns, and port patterns.
set constrained 0
if {[info exists ::env(PIN_REGIONS)]} {
  foreach region $::env(PIN_REGIONS) {
    lassign $region edge start end
    set side [dict get {west left east right north top south bottom} $edge]
    set names [port_names [lrange $region 3 end]]
    foreach name $names {
      set claimed($name) 1
    }
    set_io_pin_constraint -pin_names $names -region $side:$start-$end
    incr constrained [llength $names]
  }
}

# Remaining pins by edge
foreach {variable region} {PIN_WEST left PIN_EAST right PIN_NORTH top PIN_SOUTH bottom} {
  if {![info exists ::env($variable)]} { continue }
  set names {}
  foreach name [port_names $::env($variable)] {
    if {![is_placed [$block findBTerm $name]] && ![info exists claimed($name)]} {
      set claimed($name) 1
      lappend names $name
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $region:*
    incr constrained [llength $names]
  }
}

# The clock enters mid-north, where the tree can start in the middle
if {[info exists ::env(PIN_CLOCK)]} {
  set middle [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names [port_names $::env(PIN_CLOCK)] \
    -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
  incr constrained
}

if {$constrained > 0} {
  place_pins -hor_layers [lindex $::env(PIN_LAYERS) 0] -ver_layers [lindex $::env(PIN_LAYERS) 1] -min_distance 2 \
    -min_distance_in_tracks
}

# Every port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![is_placed $bterm]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 9103 "[llength $unplaced] ports have no edge, such as [lindex $unplaced 0]"
}
