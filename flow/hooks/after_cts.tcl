# After the tree: memories on the register tree, port budgets, repair

# Number of inversions from the clock port to a net, modulo 2, or -1 where
# the way up passes anything but buffers and inverters (a clock gate)
proc clock_parity {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inversions % 2}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} { return -1 }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      incr inversions
    } elseif {![string match BUF* $master_name]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return -1 }
  }
  return -1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf buffers of the register tree
# Only leaves with a free way up to the port and an upright clock qualify, so
# that no memory ends up behind a clock gate.
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} { continue }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
  set net [$clock_pin getNet]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [clock_parity $net] != 0} { break }
    set box [$driver getBBox]
    lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
}
if {[llength $leaves] == 0 && [llength $::memory_clock_pins] > 0} {
  utl::error FLW 9802 "no leaf buffer of the register tree to hang the memories on"
}

# One buffer for each memory
# It copies the buffer that drives the nearest leaf buffer and shares its
# input, one level above the registers. A bank's two clock pins load a buffer
# about as much as a whole leaf of registers, and hung at the leaves' own
# level they were clocked 30 ps after the registers at SS, which cost hold
# buffers on every write input.
set pins_of [dict create]
foreach item $::memory_clock_pins {
  lassign $item inst_name pin_name
  dict lappend pins_of $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $pins_of {
  set memory [$block findInst $inst_name]
  set box [[$memory findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }

  # The leaf's parent, where it is a buffer; else the leaf itself
  set source $nearest
  set leaf_input [[$nearest findITerm A] getNet]
  foreach iterm [$leaf_input getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set source [$iterm getInst]
    }
  }

  set buffer [odb::dbInst_create $block [$source getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$memory findITerm $pin_name] connect $net
  }

  # In front of the pins, clear of the keep-out; the legalizer finds the site
  set memory_box [$memory getBBox]
  set gap [expr {round(2.0 * $dbu)}]
  if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
    set x [expr {[$memory_box xMin] - 2 * $gap}]
  } else {
    set x [expr {[$memory_box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - $gap)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9803 [format "%s on %s, a copy of %s, beside leaf %s %.1f um away" $inst_name \
    [$buffer getName] [$source getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}
global_connect

# Port budgets from the built tree
# The constraints are read again so that every port delay counts from the
# register nearest the mean clock arrival, as sign-off measures it.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Scan paths timed too
# The functional constraints hold scan_en at 0, which leaves the chains'
# hold to nobody. With it free, every later repair fixes hold for shift mode
# as well, while setup stays at the functional period. scan_en itself is held
# in every mode that sign-off times, so its own paths are left out, or hold
# repair would pad its whole tree.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Setup and hold at both corners
# At the top every pass-through input needs a few hold cells behind its port
# buffer, which is more than the repair's stock limit on new buffers allows.
set buffer_limit {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set buffer_limit [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
repair_timing_helper {*}$buffer_limit
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
