# Top level after the tree, revision 3: cfg_clk delayed to core_clk's
# insertion, the early partitions' clock pins delayed, then the shared steps

# cfg_clk and core_clk come from one source, and the paths between them are
# timed. The core tree sits deep, because its registers wait for the
# partitions' own insertion delay, while cfg_clk only feeds the top's
# registers. Buffers are chained at cfg_clk's root until its mean arrival at
# the slow corner is within half a buffer of CFG_CLK_LEAD before core_clk's.
# The lead is the error of this estimate: routed, cfg_clk came 49.6 ps after
# core_clk at SS (13.3 ps at FF) where the estimate here had them level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CFG_CLK_DELAY_CELL)]
set port [$block findBTerm cfg_clk]
set port_box [$port getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMax] - round(2.0 * $dbu)}]

source /opt/signoff/sdc.tcl
proc arrival_gap {} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set corner [lindex $::env(CORNERS) 0]
  return [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
}

set gap [arrival_gap]
set step 0.0
set count 0
utl::info FLW 9810 [format "cfg_clk arrives %.1f ps before core_clk" $gap]
set lead [expr {[info exists ::env(CFG_CLK_LEAD)] ? $::env(CFG_CLK_LEAD) : 0.0}]
while {$gap - $lead > $step / 2 && $count < 200} {
  set root [$port getNet]
  set net [odb::dbNet_create $block "cfg_clk_delay_$count"]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $master "cfg_clk_delay_buf_$count"]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
  set previous $gap
  set gap [arrival_gap]
  set step [expr {$previous - $gap}]
}
detailed_placement
set gap [arrival_gap]
utl::info FLW 9811 [format "%d buffers at cfg_clk's root, which now arrives %.1f ps before core_clk" $count $gap]

# Partitions' clock pins delayed by hand
# The tree reaches each partition's pin by its view's latest register, and
# RCK's registers spread over 36 ps, so their mean comes well before the
# top's. In revision 3's first layout RCK0 and RCK3 came 35.4 and 38.0 ps
# before the top's registers at SS (RCK1 20.3, RCK2 26.2), against 30.
# PARTITION_CLOCK_DELAY names instances and the number of delay cells in
# front of each one's core_clk pin, placed beside it; the repairs below see
# them.
if {[info exists ::env(PARTITION_CLOCK_DELAY)]} {
  set delay_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DELAY_CELL)]
  foreach {name cells} $::env(PARTITION_CLOCK_DELAY) {
    set pin [[$block findInst $name] findITerm core_clk]
    set pin_box [$pin getBBox]
    for {set index 0} {$index < $cells} {incr index} {
      set feed [$pin getNet]
      set net [odb::dbNet_create $block "${name}_clock_delay_$index"]
      $net setSigType CLOCK
      $pin disconnect
      $pin connect $net
      set buffer [odb::dbInst_create $block $delay_master "${name}_clock_delay_buf_$index"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {[$pin_box xMin] - round(1.0 * $dbu)}] [expr {[$pin_box yMax] + round(0.6 * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    utl::info FLW 9813 "$cells delay cells in front of $name/core_clk"
  }
  detailed_placement
}

# Openings closed again
# The tree's buffers now stand in the channel openings at the partitions'
# clock pins. Their free sites are filled again before the repairs, which
# had put repeaters there, reached on M7 over DCK and RCK0.
source [file join [file dirname [info script]] .. .. hooks fill_sites.tcl]
set half_opening [expr {round($::env(CLOCK_OPENING) / 2.0 * $dbu)}]
set filled 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set band_top [[$inst getBBox] yMax]
  set clock_box [[$inst findITerm core_clk] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_top && [$box yMin] < $band_top + round($::env(CLOCK_OPENING_HEIGHT) * $dbu)} {
      incr filled [fill_free_sites $block $row [expr {$clock_x - $half_opening}] \
        [expr {$clock_x + $half_opening}] opening_refill]
    }
  }
}
global_connect
utl::info FLW 9812 "$filled decap and filler cells close the channel openings again"

source [file join [file dirname [info script]] .. .. hooks after_cts.tcl]
