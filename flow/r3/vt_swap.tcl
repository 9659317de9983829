# Leakage recovery on the routed top: SLVT cells with setup slack to spare
# become RVT, or LVT where RVT would leave too little. Only masters change,
# and every target has the same size and pin shapes, so placement and wires
# stay and the final stages write the GDS again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set margin $::env(VT_SWAP_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
set slow [get_scenes slow]
set fast [get_scenes fast]

# Timing on the extracted wires. Only masters change below, so the wires'
# parasitics hold throughout and the timer takes the new pin loads itself.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_vt_swap.spef
read_spef $::env(RESULTS_DIR)/5_5_vt_swap.spef

# Data-path figures of one scene, in ps. Clock latencies are propagated
# in each scene; there are no generated clocks, whose latencies are not to be
# trusted across the loaded corners.
proc worst {scene min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
}
proc tns {scene min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
}

# Leakage of the top's own cells, the partitions' views left out: the sum of
# each cell's leakage from the timer's power report. Leakage needs no
# activity; its state-dependent values take the default input probabilities.
proc top_leakage {scene} {
  set leakage 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set leakage [expr {$leakage + [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2]}]
  }
  return $leakage
}

# SLVT cells with timing, which the netlist has; fill and decap cells have
# none and are left as they are
proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name] && [get_lib_cells -quiet */$name] ne ""} { incr count }
  }
  return $count
}

# Worst slack (ps) of the paths through an instance, late or early, over the
# loaded corners: late is the slow corner's, where setup is worst
proc inst_slack {inst min_max} {
  set slack 1e30
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set pin_slack [get_property $pin slack_$min_max]
    if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
  }
  return $slack
}

# Size, then the shapes of every pin and of the obstructions on metal and
# via layers; only the threshold implants may differ
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} { continue }
    lappend shape [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shape]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A target master of the same footprint and with timing at both corners
proc target_master {master vt} {
  set name [regsub {_SL$} [$master getName] "_$vt"]
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL" || [dont_use $name] || [get_lib_cells -quiet */$name] eq ""} { return "" }
  if {[footprint $target] ne [footprint $master]} { return "" }
  return $target
}

# Clock network: every instance with an input pin that a clock reaches, every
# instance on a net that the tree builder marked as a clock net, and every
# instance on a clock's tree walked from its source ports through whatever
# is not a register or a partition, which finds the tree's cells also where
# case analysis stops the timer's clocks
set clock_cells [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set walked [dict create]
set registers 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $walked [$net getName]]} { continue }
  dict set walked [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    dict set clock_cells [$inst getName] 1
    set cell [sta::db_to_sta_inst $inst]
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      incr registers
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
}

# Groups that are never touched, each cell counted in the first that takes it
# (the spares are the clusters and the strip spare repeaters),
# and the candidates with their worst setup slack at SS
set setup_before [worst $slow max]
set setup_tns_before [tns $slow max]
set hold_before [worst $fast min]
set hold_tns_before [tns $fast min]
set leakage_before [top_leakage $slow]
set slvt_before [slvt_count]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
foreach group {physical clock id spare no_target no_slack} {
  set kept($group) 0
  set all($group) 0
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set group ""
  if {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[string match u_regs.g_id.* $name]} {
    set group id
  } elseif {[string match *spare* $name]} {
    set group spare
  }
  if {$group ne ""} { incr all($group) }
  if {![string match *_ASAP7_75t_SL [$master getName]]} { continue }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    incr kept(physical)
  } elseif {$group ne ""} {
    incr kept($group)
  } elseif {[target_master $master R] eq "" && [target_master $master L] eq ""} {
    incr kept(no_target)
  } elseif {[set slack [inst_slack $inst max]] < $margin} {
    incr kept(no_slack)
  } else {
    lappend candidates [list $name [format %.3f $slack] [inst_slack $inst min]]
  }
}
# Most slack first, names breaking ties
set candidates [lsort -index 0 $candidates]
set candidates [lsort -real -decreasing -index 1 $candidates]
utl::info FLW 9301 "[llength $candidates] SLVT cells with $margin ps of setup slack or more, of $slvt_before"

# The strip repeaters are dont_touch to keep the repairs off them, and the
# database refuses a new master for such a cell: the flag is lifted for the
# swap alone, since a master of the same footprint changes no connection.
proc swap_master {inst master} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $keep
}

# Each candidate in turn at the first Vt that leaves the margin on every
# path through it and keeps its hold slack
set swapped [dict create]
foreach candidate $candidates {
  lassign $candidate name slack hold
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set hold_floor [expr {min($hold, $hold_margin)}]
  foreach vt {R L} {
    set target [target_master $master $vt]
    if {$target eq ""} { continue }
    swap_master $inst $target
    if {[inst_slack $inst max] >= $margin && [inst_slack $inst min] >= $hold_floor} {
      dict set swapped $name $master
      break
    }
    swap_master $inst $master
  }
}
utl::info FLW 9302 "[dict size $swapped] cells swapped in the first pass"

# Whole-design check: setup at SS no lower than the margin, or than before
# where that was lower, and hold at FF no lower than before. A failing path
# goes back to SLVT the swapped cells that share a net with its cells, which
# change its delays or its slews; where there are none, those of the
# endpoint's fan-in cone, whose slews reach the path. Until none fails.
proc swapped_near {path_end swapped} {
  set near {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} { continue }
    foreach cell_pin [get_pins -of_objects [$pin instance]] {
      set net [$cell_pin net]
      if {$net eq "NULL" || $net eq ""} { continue }
      foreach other [get_pins -quiet -of_objects $net] {
        if {[$other is_top_level_port]} { continue }
        set name [[sta::sta_to_db_inst [$other instance]] getName]
        if {[dict exists $swapped $name]} { lappend near $name }
      }
    }
  }
  if {[llength $near] == 0} {
    foreach cell [get_fanin -to [$path_end pin] -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && $inst ne "" && [dict exists $swapped [$inst getName]]} {
        lappend near [$inst getName]
      }
    }
  }
  return $near
}

set setup_floor [expr {min($margin, $setup_before)}]
set reverted 0
set round 0
while 1 {
  set failing [concat \
    [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$setup_floor - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] \
    [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$hold_before - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]]
  if {[llength $failing] == 0} { break }
  set back {}
  foreach path_end $failing {
    lappend back {*}[swapped_near $path_end $swapped]
  }
  set back [lsort -unique $back]
  incr round
  utl::info FLW 9303 "round $round: [llength $failing] failing paths, [llength $back] swapped cells back to SLVT"
  if {[llength $back] == 0} {
    utl::warn FLW 9304 "[llength $failing] paths fail with no swapped cell near them: every swap goes back"
    set back [dict keys $swapped]
  }
  foreach name $back {
    swap_master [$block findInst $name] [dict get $swapped $name]
    dict unset swapped $name
    incr reverted
  }
}

# Figures after
set setup_after [worst $slow max]
set setup_tns_after [tns $slow max]
set hold_after [worst $fast min]
set hold_tns_after [tns $fast min]
set leakage_after [top_leakage $slow]
set slvt_after [slvt_count]
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
set to(R) 0
set to(L) 0
dict for {name master} $swapped {
  incr to([regsub {.*_} [[[$block findInst $name] getMaster] getName] {}])
}

set rpt [open $::env(REPORTS_DIR)/5_5_vt_swap.rpt w]
puts $rpt "SLVT to LVT and RVT on the routed top, at least $margin ps of setup slack left at SS"
puts $rpt ""
puts $rpt [format "%-40s %8s %8s" "Kept as they are" "SLVT" "all Vt"]
puts $rpt [format "%-40s %8d %8d" "clock network cells" $kept(clock) $all(clock)]
puts $rpt [format "%-40s %8s %8d" "  of them registers, as clock sinks" "" $registers]
foreach {group text} {id "ID cells (u_regs.g_id.*)" spare "spares (*spare*)"} {
  puts $rpt [format "%-40s %8d %8d" $text $kept($group) $all($group)]
}
puts $rpt [format "%-40s %8d" "fill and decap cells (no timing)" $kept(physical)]
puts $rpt [format "%-40s %8d" "no LVT or RVT twin of the same shapes" $kept(no_target)]
puts $rpt [format "%-40s %8d" "setup slack under the margin" $kept(no_slack)]
puts $rpt [format "%-40s %8d" "candidates" [llength $candidates]]
puts $rpt ""
puts $rpt [format "%-40s %8d" "swapped to RVT" $to(R)]
puts $rpt [format "%-40s %8d" "swapped to LVT" $to(L)]
puts $rpt [format "%-40s %8d in %d rounds" "taken back by the whole-design check" $reverted $round]
puts $rpt ""
puts $rpt [format "%-40s %12s %12s" "" before after]
puts $rpt [format "%-40s %12d %12d" "SLVT cells with timing" $slvt_before $slvt_after]
puts $rpt [format "%-40s %12.2f %12.2f" "setup WNS at SS (ps)" $setup_before $setup_after]
puts $rpt [format "%-40s %12.2f %12.2f" "setup TNS at SS (ps)" $setup_tns_before $setup_tns_after]
puts $rpt [format "%-40s %12.2f %12.2f" "hold WNS at FF (ps)" $hold_before $hold_after]
puts $rpt [format "%-40s %12.2f %12.2f" "hold TNS at FF (ps)" $hold_tns_before $hold_tns_after]
puts $rpt [format "%-40s %12.4f %12.4f" "top cells' leakage at SS (uW)" [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
puts $rpt [format "%-40s %12d %12d" "max slew violations" $slew_before $slew_after]
puts $rpt [format "%-40s %12d %12d" "max capacitance violations" $cap_before $cap_after]
puts $rpt ""
puts $rpt "Swapped cells"
foreach name [lsort [dict keys $swapped]] {
  puts $rpt "$name [[[$block findInst $name] getMaster] getName]"
}
close $rpt

if {$setup_after < $setup_floor - 1e-3 || $hold_after < $hold_before - 1e-3} {
  utl::error FLW 9305 "timing after the swap: setup $setup_after ps at SS, hold $hold_after ps at FF"
}
if {$slew_after > $slew_before || $cap_after > $cap_before} {
  utl::error FLW 9306 "the swap added slew or capacitance violations"
}
utl::info FLW 9307 "[dict size $swapped] SLVT cells swapped ($to(R) RVT, $to(L) LVT), SLVT $slvt_before to $slvt_after"

orfs_write_db $::env(RESULTS_DIR)/5_5_vt_swap.odb
