# Port paths aimed inside their budgets by faster cells of the same footprint

# ECO_PORT_MARGIN_SDC tightens some port budgets after the routed repair. Each
# top-level cell on a path that then misses takes the SLVT flavour of its
# master, whose pins and outline are the same, so no wire moves. Partitions,
# clock cells and cells without such a flavour stay.

set ::clock_tree_built 1
source $::env(ECO_PORT_MARGIN_SDC)

set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} { break }
  set count 0
  foreach path $paths {
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      if {[get_property $pin direction] ne "output"} { continue }
      set cell [get_cells -of_objects $pin]
      set master_name [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} { continue }
      if {[regexp {^(CKINV|CKBUF|ICG|DFF|SDF)} $master_name]} { continue }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} { continue }
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {[$inst isFixed] || [$inst isDoNotTouch]} { continue }
      if {![$inst swapMaster $twin]} {
        utl::error FLW 9401 "[$inst getName] refused $master_name -> [$twin getName]"
      }
      lappend swapped "[$inst getName] $master_name"
      incr count
    }
  }
  utl::info FLW 9402 "round $round: [llength $paths] port paths miss by the margin, $count cells to SLVT"
  if {!$count} { break }
}
utl::info FLW 9403 "[llength $swapped] cells to SLVT for the port margin"
foreach entry $swapped {
  puts "  $entry"
}
