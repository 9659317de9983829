# Metal-only change, routing part, in a scratch session from the patched DEF.
# Every net but the changed ones is made special, its wires turned into
# special wires, so that the router routes only the changed nets and moves
# no other wire. Only the changed nets' wiring is taken from this session.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_6_patched.def

set block [ord::get_db_block]
set changed {}
set input [open $::env(RESULTS_DIR)/5_6_changed_nets.txt]
foreach name [split [string trim [read $input]] "\n"] {
  dict set changed $name 1
}
close $input

# Wires of other nets on M1 and M2 over a newly connected pin can shut it
# in, so those nets are routed again too
set pin_boxes {}
set input [open $::env(RESULTS_DIR)/5_6_changed_pins.txt]
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line inst_name pin
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $input
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set neighbours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
    } else {
      set layer [[odb::dbShape_getTechLayer $shape] getName]
    }
    if {$layer ni {M1 M2}} {
      continue
    }
    set box [odb::dbShape_getBox $shape]
    foreach pin $pin_boxes {
      lassign $pin x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        dict set neighbours [$net getName] 1
        break
      }
    }
    if {[dict exists $neighbours [$net getName]]} {
      break
    }
  }
}
foreach name [dict keys $neighbours] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  dict set changed $name 1
}
puts "metal patch: [dict size $neighbours] nets over the changed pins routed again"

# Nets to move away from wires of the clock tree, and keep-outs along those
# wires for this session alone
if {[info exists ::env(METAL_REROUTE)] && $::env(METAL_REROUTE) ne ""} {
  set input [open $::env(METAL_REROUTE)]
  set moved 0
  foreach name [split [string trim [read $input]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
    incr moved
  }
  close $input
  set input [open $::env(METAL_KEEPOUTS)]
  set keepouts 0
  foreach line [split [string trim [read $input]] "\n"] {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $input
  puts "metal patch: $moved nets moved away from the clock tree, $keepouts keep-outs"
}
set output [open $::env(RESULTS_DIR)/5_6_routed_nets.txt w]
puts $output [join [lsort [dict keys $changed]] "\n"]
close $output

# Held nets
set held 0
set shapes 0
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
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal patch: $held nets held with $shapes shapes, [dict size $changed] to route"

# The changed nets, on the layout's signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $::env(RESULTS_DIR)/5_6_route.guide -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/5_6_routed_scratch.def
