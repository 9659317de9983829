# Repeaters on the partitions' interface nets up the strips

# Left to the repairs, a net from RCK3 up the east strip to DCK got a BUFx12f
# every 22 um, 19 stages of 20 ps each, and RCK's outputs missed by 108 ps
# at the top. A BUFx16f every STRIP_REPEATER_PITCH um takes about 40 ps a
# stage, 170 ps less over that route. Each net runs up its strip to the
# bottom of the top's region and then along it. The repeaters stand on that
# path, the first one beside the partition's pin, and are kept as placed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::strip_dbu $dbu
set pitch $::env(STRIP_REPEATER_PITCH)
set repeater $::env(STRIP_REPEATER)
lassign $::env(LSC_REGION) region_left region_bottom region_right region_top
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set turn_y [expr {$region_bottom + 0.5}]

# Strip centres from the stack's outline
set partition_left $die_right
set partition_right 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set partition_left [expr {min($partition_left, [$box xMin] / double($dbu))}]
  set partition_right [expr {max($partition_right, [$box xMax] / double($dbu))}]
}
set strip_x(west) [expr {$partition_left / 2.0}]
set strip_x(east) [expr {($partition_right + $die_right) / 2.0}]

proc term_point {term} {
  set box [$term getBBox]
  set dbu $::strip_dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Side of a partition pin on the east or west edge, or none
proc pin_side {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return "" }
  set box [$iterm getBBox]
  set inst_box [$inst getBBox]
  if {[$box xMin] <= [$inst_box xMin] + 10} { return west }
  if {[$box xMax] >= [$inst_box xMax] - 10} { return east }
  return ""
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} { return [$term getName] }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Buffers that the placement's timing repair left on the net, back to the
# driver and out to every load
proc buffer_tree {net} {
  set buffers {}
  set nets [list $net]
  set seen($net) 1
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [$inst isDoNotTouch] || [$inst getGroup] ne "NULL"} { continue }
      if {[lsearch -exact $buffers $inst] >= 0} { continue }
      lappend buffers $inst
      foreach pin {A Y} {
        set other [[$inst findITerm $pin] getNet]
        if {$other ne "NULL" && ![info exists seen($other)]} {
          set seen($other) 1
          lappend nets $other
        }
      }
    }
  }
  return $buffers
}

# Point at a distance along the path from the driver
proc path_point {path distance} {
  lassign [lindex $path 0] x y
  foreach corner [lrange $path 1 end] {
    lassign $corner next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $length} {
      if {$length == 0} { return [list $x $y] }
      set share [expr {$distance / $length}]
      return [list [expr {$x + ($next_x - $x) * $share}] [expr {$y + ($next_y - $y) * $share}]]
    }
    set distance [expr {$distance - $length}]
    set x $next_x
    set y $next_y
  }
  return [list $x $y]
}

# Distance along the path to the point of it nearest the load, then across
proc path_distance {path point} {
  lassign $point px py
  set walked 0.0
  set best ""
  lassign [lindex $path 0] x y
  foreach corner [lrange $path 1 end] {
    lassign $corner next_x next_y
    set along_x [expr {max(min($px, max($x, $next_x)), min($x, $next_x))}]
    set along_y [expr {max(min($py, max($y, $next_y)), min($y, $next_y))}]
    set off [expr {abs($px - $along_x) + abs($py - $along_y)}]
    set total [expr {$walked + abs($along_x - $x) + abs($along_y - $y) + $off}]
    if {$best eq "" || $off < $best_off} {
      set best $total
      set best_off $off
    }
    set walked [expr {$walked + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $best
}

set done {}
set segments {}
set nets 0
set inserted 0
set removed 0
set skipped 0
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_rck* [$inst getName]]} { lappend slices $inst }
}
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin [[$iterm getMTerm] getName]
    if {[string match tap_* $pin] || $pin in [list core_clk {*}$::env(STRIP_KEEP_PINS)]} { continue }
    set side [pin_side $iterm]
    set net [$iterm getNet]
    if {$side eq "" || $net eq "NULL"} { continue }

    set buffers [buffer_tree $net]
    if {[llength $buffers] > 0} {
      remove_buffers [lmap buffer $buffers { $buffer getName }]
      incr removed [llength $buffers]
      set net [$iterm getNet]
    }
    if {[lsearch -exact $done [$net getName]] >= 0} { continue }
    lappend done [$net getName]

    # Driver and loads
    set driver ""
    set loads {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set is_bterm [string match *dbBTerm* $term]
      set drives [expr {$is_bterm ? [$term getIoType] eq "INPUT" : [$term isOutputSignal]}]
      if {$drives} {
        set driver $term
      } elseif {!$is_bterm} {
        lappend loads $term
      }
    }
    if {$driver eq "" || [llength $loads] == 0} { continue }

    # With STRIP_CHAIN_PARTITION_PINS, a chain from the top's region carries
    # only the partitions' pins. Once the placement buffers are gone, the
    # top's own loads of the net would hang on the first repeater, which
    # stands in the strip, and the dont_touch segment then keeps their slew
    # out of the repairs' reach.
    set from_top [expr {![string match *dbITerm* $driver] || ![[[$driver getInst] getMaster] isBlock]}]
    if {$from_top && [info exists ::env(STRIP_CHAIN_PARTITION_PINS)]} {
      set loads [lmap load $loads { expr {[[[$load getInst] getMaster] isBlock] ? $load : [continue]} }]
      if {[llength $loads] == 0} { continue }
    }

    # Path: up the strip and along the bottom of the region, or the reverse
    set strip [set strip_x($side)]
    lassign [term_point $driver] driver_x driver_y
    set crossing 0
    foreach load $loads {
      if {[[[$load getInst] getMaster] isBlock] && [pin_side $load] ni [list "" $side]} { set crossing 1 }
    }
    if {$crossing} {
      incr skipped
      continue
    }
    if {[string match *dbITerm* $driver] && [pin_side $driver] eq $side} {
      set end_x $strip
      foreach load $loads {
        set load_x [lindex [term_point $load] 0]
        if {abs($load_x - $strip) > abs($end_x - $strip)} { set end_x $load_x }
      }
      set path [list [list $driver_x $driver_y] [list $strip $driver_y] [list $strip $turn_y] [list $end_x $turn_y]]
      set first 4.0
    } else {
      set path [list [list $driver_x $driver_y] [list $driver_x $turn_y] [list $strip $turn_y] [list $strip 0.0]]
      set first $pitch
    }
    set far 0.0
    set distances {}
    foreach load $loads {
      set distance [path_distance $path [term_point $load]]
      lappend distances $distance
      set far [expr {max($far, $distance)}]
    }

    # Repeaters from the driver out, each driving every load beyond it
    incr nets
    set stop [expr {$far - $pitch / 3.0}]
    set index 0
    for {set at $first} {$at < $stop} {set at [expr {$at + $pitch}]} {
      set beyond {}
      foreach load $loads distance $distances {
        if {$distance > $at} { lappend beyond [get_pins [term_name $load]] }
      }
      if {[llength $beyond] == 0} { break }
      set location [path_point $path $at]
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $beyond -location $location \
        -buffer_name strip_repeater -net_name strip_net]
      set_dont_touch $buffer
      set segment [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
      lappend done $segment
      lappend segments $segment
      incr inserted
      incr index
    }
  }
}
# The repairs' wire length rule would cut the segments into 25 um pieces again
set_dont_touch [get_nets $segments]
utl::info FLW 9720 "$nets interface nets in the strips with $inserted repeaters, $removed placement buffers taken out, $skipped nets with loads on both strips left to the repairs"

# Spare repeaters up the east strip
# A later change brings each slice's verdict and verdict_chirp (11 nets, 44
# in all) from RCK's east pins up to the register block. Above RCK0 all 44
# run up the strip, one repeater a pitch each, so STRIP_SPARES (22) repeaters
# with inputs tied low stand at every half pitch.
if {[info exists ::env(STRIP_SPARES)]} {
  set db [ord::get_db]
  set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
  set tie_pin [lindex $::env(SPARE_TIE) 1]
  set spare_master [$db findMaster $repeater]
  set step [expr {$pitch / 2.0}]
  set spares {}
  set level 0
  for {set y $step} {$y < $region_bottom} {set y [expr {$y + $step}]} {
    incr level
    set tie [odb::dbInst_create $block $tie_master "strip_spare${level}_tie"]
    set tie_net [odb::dbNet_create $block "strip_spare${level}_low"]
    [$tie findITerm $tie_pin] connect $tie_net
    $tie setLocation [expr {round($strip_x(east) * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    lappend spares $tie
    for {set index 0} {$index < $::env(STRIP_SPARES)} {incr index} {
      set inst [odb::dbInst_create $block $spare_master "strip_spare${level}_$index"]
      [$inst findITerm A] connect $tie_net
      set offset [expr {($index % 2) * 2.0 - 1.0}]
      $inst setLocation [expr {round(($strip_x(east) + $offset) * $dbu)}] \
        [expr {round(($y + ($index / 2) * 0.27) * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
  }
  set_dont_touch [lmap inst $spares { get_cells [$inst getName] }]
  utl::info FLW 9721 "[expr {[llength $spares] - $level}] spare repeaters at $level levels up the east strip"
}
