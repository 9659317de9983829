# Scan chains stitched by location

# SCAN_CHAINS lists each clock with the indexes of its chains, for example
# "core_clk {30 31 32} cfg_clk 33". The flops of a clock are cut into that many
# slices along the longer side of their spread, and the chains take the slices
# in the order of their pins along that side.

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of_output {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The buffers and tie cell that held a scan output low in RTL go with their nets
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}

set block [ord::get_db_block]

# Scan flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend flops_of $clock $inst
}
foreach clock [dict keys $flops_of] {
  if {[info exists ::scan_report_keep] && $::scan_report_keep} { continue }
  if {$clock ni [dict keys $::env(SCAN_CHAINS)]} {
    utl::error FLW 9401 "[llength [dict get $flops_of $clock]] scan flops on '$clock', which has no chain"
  }
}

# Column width of the walk, in database units
set column_width [expr {5 * [$block getDbUnitsPerMicron]}]

# Stitched again for some clocks only, the report keeps the other chains.
set kept {}
if {[info exists ::scan_report_keep] && $::scan_report_keep} {
  set restitched {}
  foreach {clock chains} $::env(SCAN_CHAINS) {
    lappend restitched {*}$chains
  }
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt r]
  foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {$line ne "" && [lindex $line 0] ni $restitched} {
      lappend kept $line
    }
  }
  close $file
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first ... last"]
foreach line $kept {
  puts $report $line
}

foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 9402 "no scan flops on $clock"
  }
  set flops [dict get $flops_of $clock]

  # Slices along the longer side
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set count [llength $chains]
  set total [llength $sorted]

  # Chains take the slices in the order of their scan_in pins along the same side
  set keyed {}
  foreach index $chains {
    set pin [$block findBTerm "scan_in\[$index\]"]
    if {$pin eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
      utl::error FLW 9403 "no scan_in or scan_out port for chain $index"
    }
    lappend keyed [list [lindex [pin_centre $pin] $axis] $index]
  }
  set chains {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend chains [lindex $item 1]
  }

  for {set slice 0} {$slice < $count} {incr slice} {
    set index [lindex $chains $slice]
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Out along one half of the slice and back along the other, so that the
    # chain ends near its scan_out pin; each half is walked in columns of
    # alternate direction.
    set pin_along [lindex [pin_centre $scan_in] $axis]
    set across [expr {1 - $axis}]
    set levels {}
    foreach inst $members {
      lappend levels [lindex [inst_centre $inst] $across]
    }
    set median [lindex [lsort -integer $levels] [expr {[llength $levels] / 2}]]
    set order {}
    foreach half {outward inward} {
      set keyed {}
      foreach inst $members {
        set centre [inst_centre $inst]
        set low [expr {[lindex $centre $across] < $median}]
        if {($half eq "outward") != $low} { continue }
        set distance [expr {abs([lindex $centre $axis] - $pin_along)}]
        set column [expr {int($distance / $column_width)}]
        set level [lindex $centre $across]
        if {$column % 2} { set level [expr {-$level}] }
        if {$half eq "inward"} { set column [expr {-$column}] }
        lappend keyed [list $column $level $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
      }
    }

    # Connect scan_in, the flops and scan_out
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set link 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [net_of_output $block [$inst findITerm QN] "scan_chain${index}_[incr link]"]
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      drop_dangling $old
    }
    $scan_out connect $net

    puts $report [format "%-6d %-10s %6d  %s ... %s" $index $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report
utl::info FLW 9404 "scan chains written to $::env(REPORTS_DIR)/scan_chains.rpt"
