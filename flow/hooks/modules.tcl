# Cells of the modules that later changes will touch

# SCREEN_INSTANCES names the RTL instances (for example u_parseval_cmp_a). A
# hierarchical database gives their cells directly. In a flat one only the
# registers keep the instance path, so the unnamed gates of their fan-in are
# added, a few levels deep.

proc screen_cells {block paths} {
  global screen_seen
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach path $paths {
      if {[string match "$path/*" $name] || [string match "$path.*" $name]} {
        lappend cells $inst
        break
      }
    }
  }
  array unset screen_seen
  foreach inst $cells {
    set screen_seen([$inst getName]) 1
  }
  set frontier $cells
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set source [$driver getInst]
          set source_name [$source getName]
          if {[info exists screen_seen($source_name)]} { continue }
          if {![string match _* $source_name] || [[$source getMaster] isSequential]} { continue }
          set screen_seen($source_name) 1
          lappend cells $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $cells
}

proc screen_box {block cells} {
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set middle [expr {[llength $xs] / 2}]
  set centre_x [lindex $xs $middle]
  set centre_y [lindex $ys $middle]

  # Room for the module, its spares and the cells a change adds, at the screen's density
  set needed [expr {($area + $::env(SCREEN_RESERVE)) / $::env(SCREEN_DENSITY)}]
  # The top's modules stay in its own region
  if {[info exists ::env(LSC_REGION)]} {
    lassign $::env(LSC_REGION) left bottom right top
  } else {
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]
  }
  set height [expr {min(sqrt($needed), $top - $bottom)}]
  set width [expr {$needed / $height}]
  set x0 [expr {max($left, min($centre_x - $width / 2, $right - $width))}]
  set y0 [expr {max($bottom, min($centre_y - $height / 2, $top - $height))}]

  # Clear of the passages over the memories
  # Every wire between an end's pins and the rest of the band turns into the
  # passage at the memories' inner corner, the most crowded place of the band.
  # A screen beside a memory ends at the memory's top, so that the cells a
  # later change adds under it stay out of that corner.
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set macro_left [expr {[$box xMin] / double($dbu) - $::env(MACRO_PIN_CHANNEL)}]
    set macro_right [expr {[$box xMax] / double($dbu) + $::env(MACRO_PIN_CHANNEL)}]
    set macro_top [expr {[$box yMax] / double($dbu)}]
    if {$x0 + $width > $macro_left && $x0 < $macro_right && $y0 + $height > $macro_top} {
      set y0 [expr {max($bottom, $macro_top - $height)}]
    }
  }
  return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $area]
}
