# Later change on the routed base, with laypnr: the reference netlist takes
# over the layout, then the routed repair of the base's last stage
# Run by pnr-eco-update through the stock flow's environment.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# A level may let the repair buy slack with more area than by default
if {[info exists ::env(ECO_AREA_PER_PERIOD)]} {
  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
}

# The clock tree is frozen: its cells may not move for the new ones
set clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] ne "LOCKED" && ![$inst isBlock]} {
      $inst setPlacementStatus LOCKED
      incr clock_cells
    }
  }
}
puts "clock cells locked: $clock_cells"

# Each net's pins before the change
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# The strip repeaters' nets are dont_touch, which the netlist update refuses
# to change; a read multiplexer of u_regs takes one of them. They are freed
# for the update and held again before the repair.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# A level's routing settings for the update's global routes
if {[info exists ::env(ECO_BEFORE_UPDATE_TCL)]} {
  source $::env(ECO_BEFORE_UPDATE_TCL)
}
set ::eco_old_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_old_insts [$inst getName] 1
}

# Cells and wires that still serve stay; new cells are placed beside their
# nets and routed globally
update_layout -skip_repair -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  $::env(REFERENCE_NETLIST)

foreach name $kept_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# The base met its design rules and timing on extracted wires, which the
# placement estimate overstates: repaired in full, it took 412 buffers on 227
# nets, most of them the base's. So the nets whose pins did not change, and
# the cells on such nets alone, are held, and the repair at placement works on
# the change.
# Port buffers stay between the ports and the logic: the update takes an
# input port's signal from the port's own net, so new loads there move
# behind the port's buffer, which drives the same signal
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $before [$net getName]]} { continue }
  set old_pins [dict get $before [$net getName]]
  set buffer_net ""
  set moved {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $old_pins $pin] >= 0} {
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set buffer_net [[$inst findITerm Y] getNet]
      }
    } else {
      lappend moved $iterm
    }
  }
  if {[llength $moved] && $buffer_net eq ""} {
    error "port [$bterm getName] takes [llength $moved] new loads and has no buffer to put them behind"
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  if {[llength $moved]} {
    puts "port [$bterm getName]: [llength $moved] new loads moved behind its buffer"
  }
}

# A level's own placement of the new cells, between incremental global routes;
# the nets that it runs up the strips through spare repeaters keep to M4-M7,
# as the base's strip nets do
if {[info exists ::env(ECO_AFTER_UPDATE_TCL)]} {
  global_route -start_incremental
  source $::env(ECO_AFTER_UPDATE_TCL)
  if {[info exists ::eco_strip_nets] && [llength $::eco_strip_nets]} {
    set_net_routing -layers M4-M7 [get_nets $::eco_strip_nets]
  }
  global_route -end_incremental
}

set after [net_pins]
set held_nets {}
set changed {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    lappend held_nets [[ord::get_db_block] findNet $name]
  } else {
    dict set changed $name 1
  }
}
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] || [$inst isBlock]} { continue }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [dict exists $changed [$net getName]]} { set free 1 }
  }
  if {!$free} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
# Clock nets that take new flops are held too: the tree is frozen
foreach name [dict keys $changed] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend held_nets $net
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "held: [llength $held_nets] nets, [llength $held_cells] cells; changed nets: [dict size $changed]"
set report [open $::env(REPORTS_DIR)/5_5_eco_changed_nets.rpt w]
puts $report "# Nets whose pins the change altered, which the repairs may work on"
foreach name [lsort [dict keys $changed]] {
  set old_pins [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set new_pins [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
  set gone [lmap pin $old_pins { expr {[lsearch -exact $new_pins $pin] < 0 ? "-$pin" : [continue]} }]
  set come [lmap pin $new_pins { expr {[lsearch -exact $old_pins $pin] < 0 ? "+$pin" : [continue]} }]
  puts $report "$name [concat $gone $come]"
}
close $report
estimate_parasitics -placement
repair_design
# A level may leave setup to the routed repair, on extracted wires
if {![info exists ::env(ECO_ROUTED_SETUP_ONLY)]} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach name $kept_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1

repair_routed_timing -skip_design -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "wiring faults [check_wiring]"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_update.odb
write_sdc $::env(RESULTS_DIR)/5_5_eco_update.sdc
