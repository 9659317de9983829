# Trial stepping flip, routing part: the changed nets alone on M2 and M3, in a
# scratch session from the patched DEF with every other wire held in place

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_6_patched.def

set block [ord::get_db_block]
set tech [$block getTech]
set changed {}
set input [open $::env(RESULTS_DIR)/5_6_changed_nets.txt]
foreach name [split [string trim [read $input]] "\n"] {
  dict set changed $name 1
}
close $input

# Keep-outs over one changed pin, for the check that the stage stops
if {[info exists ::env(TRIAL_SHUT_PIN)] && $::env(TRIAL_SHUT_PIN) ne ""} {
  set input [open $::env(TRIAL_SHUT_PIN)]
  set line [string trim [lindex [split [read $input] "\n"] 0]]
  close $input
  set split_at [string last " " $line]
  set iterm [[$block findInst [string range $line 0 [expr {$split_at - 1}]]] findITerm [string range $line [expr {$split_at + 1}] end]]
  set box [$iterm getBBox]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
  puts "trial flip: $line shut in on M2 and M3"
}

# Held nets
# Their wires become special wires, which the routers neither route nor move.
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "trial flip: $held nets held, [dict size $changed] to route"

# Changed nets
set_routing_layers -signal M2-M3
global_route -guide_file $::env(RESULTS_DIR)/5_6_route.guide -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1
write_def $::env(RESULTS_DIR)/5_6_routed_scratch.def

# Stop on any marker of a changed net
# The router's last check also lists markers among held wires and blockages,
# which the start layout has too, so only those that name a changed net count.
set markers 0
set input [open $::env(REPORTS_DIR)/5_6_route_drc.rpt]
foreach line [split [read $input] "\n"] {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
      incr markers
      puts "trial flip: marker on [string range $source 4 end]: $line"
      break
    }
  }
}
close $input

# Stop on a pin left unreached, or on wire off M2 and M3
set unreached 0
set off_layers 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [$net getITerms]
  if {[llength $pins] < 2} {
    continue
  }
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      set box [odb::dbShape_getBox $shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        set layer [[$via getBottomLayer] getName]
        if {$layer ni {M1 M2}} {
          incr off_layers
          puts "trial flip: via from $layer on $name"
        }
      } else {
        set layer [[odb::dbShape_getTechLayer $shape] getName]
        if {$layer ni {M2 M3}} {
          incr off_layers
          puts "trial flip: wire on $layer on $name"
        }
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set reached 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 >= [$pin xMin] && $x0 <= [$pin xMax] && $y1 >= [$pin yMin] && $y0 <= [$pin yMax]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      incr unreached
      puts "trial flip: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] unreached on $name"
    }
  }
}

puts "trial flip: $markers markers on the changed nets, $unreached pins unreached, $off_layers shapes off M2 and M3"
if {$markers > 0 || $unreached > 0 || $off_layers > 0} {
  error "trial flip: stopped, the changed nets do not route clean on M2 and M3 with every other net held"
}
