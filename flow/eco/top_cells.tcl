# Later change at the top, after the netlist update and before the repairs:
# the new cells go where the base kept room and wires for them
# Sourced by the later-change stage between incremental global routes;
# ::eco_old_insts holds the names of the cells from before the update. The
# update places a new cell beside its nets, clock net included, and hangs a
# new flop on the clock net that lies nearest: in revision 1 the 18 core_clk
# flops of FIRST_FAIL went to the channels beside the partitions' clock pins,
# on the nets that feed those pins (250 ps ahead of the top's own registers),
# and their outputs ran over the partitions to the register block. The steps
# below keep the base's rules instead:
# 1. old pins that the update moved to another net of the same signal go back;
# 2. a new net from a partition's east pin to the region runs up the east
#    strip through the spare repeaters that the base put there for it;
# 3. the new cells take places in the top's region, each at the middle of
#    what it connects to; a new load then joins its signal on the nearest net
#    of the base's buffer tree for it (strip repeaters, enables, resets);
# 4. each new flop joins the nearest leaf of the top's own registers on the
#    same clock (same root and sense, no gate on the way);
# 5. only the new cells are legalized.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(LSC_REGION) region_left region_bottom region_right region_top
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $::eco_old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set ::eco_new_names $new_names
utl::info FLW 9801 "[llength $new_insts] new cells from the netlist update"

proc eco_is_flop {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match "*DFF*" $name] || [string match "SDF*" $name]}
}

# Moves a pin to another net; the strips' nets and the spares are held
# (dont_touch) and are freed for the move alone
proc eco_move_iterm {iterm net} {
  set nets [list [$iterm getNet] $net]
  set held {}
  foreach n $nets {
    if {$n ne "NULL" && [$n isDoNotTouch]} {
      $n setDoNotTouch 0
      lappend held $n
    }
  }
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held_inst
  foreach n $held {
    $n setDoNotTouch 1
  }
}

proc eco_signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}


# 1. Old pins that the update moved between nets of one signal go back
# The update may take a pin's signal from any net that carries it: it moved
# the scan enable pins of nine base registers in the west strip to another
# net of the scan enable tree, and the repair then rebuffered the net that
# they left with ten buffers. A pin goes back to its base net where both nets
# come from the same driver through buffers alone.
proc eco_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} { return "pin:[$inst getName]/[[$driver getMTerm] getName]" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set old_net_of [dict create]
dict for {name pins} $before {
  foreach pin $pins {
    dict set old_net_of $pin $name
  }
}
set restored 0
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $old_net_of $pin] || [dict get $old_net_of $pin] eq [$net getName]} { continue }
    set old_net [$block findNet [dict get $old_net_of $pin]]
    if {$old_net ne "NULL" && ![$iterm isOutputSignal] && [eco_source $old_net] ne "" \
        && [eco_source $old_net] eq [eco_source $net]} {
      eco_move_iterm $iterm $old_net
      incr restored
    } else {
      incr kept
      utl::info FLW 9809 "$pin: [dict get $old_net_of $pin] -> [$net getName], kept"
    }
  }
}
utl::info FLW 9810 "$restored old pins back on their base nets of the same signal, $kept moved by the change"

# 2. Up the east strip through the spare repeaters
# The spares stand at levels 35 um apart (strip_spare<level>_<index>, inputs
# on strip_spare<level>_low). A net takes every other level, from the first
# one 15 um or more above its pin; odd and even nets take odd and even levels,
# so that each net has a repeater every 70 um.
set spares [dict create]
set level_y [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^strip_spare(\d+)_(\d+)$} [$inst getName] -> level index]} { continue }
  set a [$inst findITerm A]
  set a_net [$a getNet]
  if {$a_net eq "NULL" || [$a_net getName] ne "strip_spare${level}_low"} { continue }
  dict lappend spares $level [list $index $inst]
  lassign [$inst getLocation] x y
  dict set level_y $level [expr {$y / double($dbu)}]
}
foreach level [dict keys $spares] {
  dict set spares $level [lmap pair [lsort -integer -index 0 [dict get $spares $level]] { lindex $pair 1 }]
}
set levels [lsort -integer [dict keys $spares]]

set chain_nets {}
set parity 0
set strip_nets 0
set strip_spares 0
foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getNets]] {
  if {![eco_signal_net $net]} { continue }
  set driver ""
  set loads {}
  set old_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } else {
      set old_load 1
    }
  }
  if {$driver eq "" || $old_load || [llength $loads] == 0 || [llength [$net getBTerms]]} { continue }
  set driver_inst [$driver getInst]
  if {![[$driver_inst getMaster] isBlock]} { continue }
  set pin_box [$driver getBBox]
  set block_box [$driver_inst getBBox]
  if {[$pin_box xMax] < [$block_box xMax] - $dbu} { continue }
  set pin_y [expr {[$pin_box yMin] / double($dbu)}]
  set current $net
  set used 0
  foreach level $levels {
    if {$level % 2 != $parity} { continue }
    if {[dict get $level_y $level] < $pin_y + 15.0} { continue }
    set free [dict get $spares $level]
    if {[llength $free] == 0} {
      utl::error FLW 9803 "no spare repeater left at level $level for [$net getName]"
    }
    set spare [lindex $free 0]
    dict set spares $level [lrange $free 1 end]
    eco_move_iterm [$spare findITerm A] $current
    if {![$current isDoNotTouch] && $current ne $net} { $current setDoNotTouch 1 }
    set current [odb::dbNet_create $block "eco_strip_[$spare getName]"]
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $current
    $spare setDoNotTouch 1
    lappend chain_nets [$current getName]
    incr used
  }
  if {$used == 0} { continue }
  foreach load $loads {
    eco_move_iterm $load $current
  }
  # As in the base's strips, the segments are held, or the repairs' wire
  # length rule cuts them into short pieces again
  $net setDoNotTouch 1
  $current setDoNotTouch 1
  set parity [expr {1 - $parity}]
  incr strip_nets
  incr strip_spares $used
}
set ::eco_strip_nets $chain_nets
utl::info FLW 9804 "$strip_nets new nets up the east strip on $strip_spares spare repeaters"

# 3. Places in the region, each new cell at the middle of its signal nets
# Nets of over 24 pins (resets, enables) and scan pins pull no cell.
set x_low [expr {round(($region_left + 1.0) * $dbu)}]
set x_high [expr {round(($region_right - 2.0) * $dbu)}]
set y_low [expr {round(($region_bottom + 3.0) * $dbu)}]
set y_high [expr {round(($region_top - 1.0) * $dbu)}]
proc eco_pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_place {new_insts rounds x_low x_high y_low y_high} {
for {set round 0} {$round < $rounds} {incr round} {
  foreach inst $new_insts {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {SI SE}} { continue }
      set net [$iterm getNet]
      if {![eco_signal_net $net] || [llength [$net getITerms]] > 24} { continue }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} { continue }
        lassign [eco_pin_point $other] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} { continue }
    set x [expr {round($sx / $count)}]
    set y [expr {round($sy / $count)}]
    set x [expr {min(max($x, $x_low), $x_high)}]
    set y [expr {min(max($y, $y_low), $y_high)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

}
eco_place $new_insts 8 $x_low $x_high $y_low $y_high

# 3, continued. A new load joins its signal where that is nearest: on the net itself or
# on a net behind the base's buffers (strip repeaters, buffer trees), which
# carry the same signal. Resets and enables then come from their nearest
# buffer, and the strips' signals from the region's end of the strip.
proc eco_pin_distance {inst net} {
  lassign [eco_pin_point_inst $inst] x y
  set best 1e18
  foreach other [$net getITerms] {
    # Only the base's pins count: the net reaches those already
    if {[dict exists $::eco_new_names [[$other getInst] getName]]} { continue }
    lassign [eco_pin_point $other] ox oy
    set best [expr {min($best, abs($ox - $x) + abs($oy - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
  }
  return $best
}
proc eco_pin_point_inst {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rejoined 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} { continue }
    set net [$iterm getNet]
    if {![eco_signal_net $net]} { continue }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $new_names [[$driver getInst] getName]]} { continue }
    # The signal's tree: up through the base's buffers, then down all of it
    set root $net
    for {set depth 0} {$depth < 64} {incr depth} {
      set root_driver [$root getFirstOutput]
      if {$root_driver eq "NULL"} { break }
      set root_inst [$root_driver getInst]
      if {[dict exists $new_names [$root_inst getName]] || ![string match "BUF*" [[$root_inst getMaster] getName]]} { break }
      set up [[$root_inst findITerm A] getNet]
      if {$up eq "NULL"} { break }
      set root $up
    }
    set candidates [list $net]
    set queue [list $root]
    if {$root ne $net} { lappend candidates $root }
    while {[llength $queue] && [llength $candidates] < 2000} {
      set queue [lassign $queue current]
      foreach load [$current getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || [dict exists $new_names [$load_inst getName]]} { continue }
        if {![string match "BUF*" [[$load_inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} { continue }
        set next [[$load_inst findITerm Y] getNet]
        if {$next eq "NULL" || [lsearch -exact $candidates $next] >= 0} { continue }
        lappend candidates $next
        lappend queue $next
      }
    }
    set best $net
    set best_distance [eco_pin_distance $inst $net]
    foreach candidate [lrange $candidates 1 end] {
      # Ports keep their buffers between them and the logic
      if {[llength [$candidate getBTerms]]} { continue }
      set distance [eco_pin_distance $inst $candidate]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      eco_move_iterm $iterm $best
      incr rejoined
    }
  }
}
utl::info FLW 9802 "$rejoined new loads joined their signals behind the base's buffers"
eco_place $new_insts 3 $x_low $x_high $y_low $y_high

# 4. Clock leaves of the top's own registers
# The root of a clock net: up through buffers and inverters to a port, or to
# the first other cell (a clock gate), with the number of inversions.
proc eco_clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" 0] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master] || [string match "INV*" $master]} {
      if {[string match "INV*" $master]} { incr inversions }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [$inst getName] [expr {$inversions % 2}]]
  }
  return [list "" 0]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match "BUF*" $master] && ![string match "INV*" $master]} { continue }
  set flops 0
  set blocks 0
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { incr blocks; continue }
    if {[dict exists $new_names [$inst getName]]} { continue }
    if {[eco_is_flop $inst]} {
      lassign [eco_pin_point $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr flops
    }
  }
  if {$flops == 0 || $blocks > 0} { continue }
  lappend leaves [list $net [eco_clock_root $net] [expr {$sx / $flops}] [expr {$sy / $flops}]]
}
set leaf_load [dict create]
set joined 0
set leaf_nets {}
foreach inst $new_insts {
  if {![eco_is_flop $inst]} { continue }
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} { continue }
  set root [eco_clock_root [$clk getNet]]
  lassign [eco_pin_point $clk] fx fy
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_root lx ly
    if {$leaf_root ne $root} { continue }
    if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= 4} { continue }
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 9805 "no leaf of the top's registers on the clock of [$inst getName] ($root)"
  }
  lassign $best net leaf_root lx ly
  dict incr leaf_load [$net getName]
  set old [$clk getNet]
  if {$old ne $net} {
    eco_move_iterm $clk $net
    lappend leaf_nets [$old getName] [$net getName]
  }
  # The flop stands between its data and its leaf
  $inst setLocation [expr {round(($fx + $lx) / 2)}] [expr {round(($fy + $ly) / 2)}]
  incr joined
  utl::info FLW 9806 "[$inst getName] on [$net getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um from its registers)"
}
set ::eco_leaf_nets [lsort -unique $leaf_nets]
utl::info FLW 9807 "$joined new flops on the top's own clock leaves"

# 5. Only the new cells are legalized
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} { continue }
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set outside 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  if {$y < $region_bottom * $dbu - 1} { incr outside }
}
utl::info FLW 9808 "[llength $new_insts] new cells legalized, $outside of them below the region"

