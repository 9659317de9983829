# Free sites of a row span filled with decap and filler cells, held in place

proc fill_free_sites {block row x0 x1 prefix} {
  set box [$row getBBox]
  set x0 [expr {max($x0, [$box xMin])}]
  set x1 [expr {min($x1, [$box xMax])}]
  if {$x1 <= $x0} { return 0 }
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set x0 [expr {$origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]

  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] &&
        [$cell xMin] < $x1 && [$cell xMax] > $x0} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  lappend taken [list $x1 $x1]

  set count 0
  set x $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span start end
    while {$x < $start} {
      set placed 0
      foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
        if {$x + [$master getWidth] <= $start} {
          set cell [odb::dbInst_create $block $master "${prefix}_[incr ::fill_site_count]"]
          $cell setOrient [$row getOrient]
          $cell setLocation $x [$box yMin]
          $cell setPlacementStatus FIRM
          incr x [$master getWidth]
          incr count
          set placed 1
          break
        }
      }
      if {!$placed} { break }
    }
    set x [expr {max($x, $end)}]
  }
  return $count
}
set ::fill_site_count 0
