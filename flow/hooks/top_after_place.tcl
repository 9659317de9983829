# Top level after the main global placement: the shared steps, then the pass-through outputs

source [file join [file dirname [info script]] after_place.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Pass-through outputs over the corridor
# Each output runs 270 um from its port buffer to the south edge, over the
# partitions in the corridor, where no repeater can stand. The placer put the
# port buffers in the strips, nearest the south pins, and strung repeaters to
# them down the west strip and along the channels, which filled them. Here
# the repeaters between register and port buffer come out, the port buffer
# and any inverter on the way join the register in the pass-through group,
# and the net from the port buffer to the port is kept as it is. The port
# buffer is a BUFx12f, which the floorplan counts on, and is not resized.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set group [$block findGroup pass_through]
set removed 0
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match pt_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} { continue }
  set port_net [$bterm getNet]
  set port_buffer [[driver_of $port_net] getInst]
  set moved [list $port_buffer]
  set net [[$port_buffer findITerm A] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
      incr removed
    } elseif {[regexp {^(CK)?INV} $master]} {
      # Synthesis gave six bits a CKINVDC, which a match on INV alone left
      # in the east strip, 200 um from its row
      lappend moved $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  lassign [$inst getLocation] x y
  foreach cell $moved {
    $cell setLocation $x $y
    if {[$cell getGroup] eq "NULL"} { $group addInst $cell }
  }
  $port_buffer swapMaster $port_master
  set_dont_touch [get_cells [$port_buffer getName]]
  set_dont_touch [get_nets [$port_net getName]]
  incr kept
}
utl::info FLW 9703 "$kept pass-through outputs driven from over the corridor, $removed repeaters taken out"

# Pass-through bits in rows under their pins
# The placer kept the group over the corridor but scrambled it: a bit's input
# buffer could stand 40 um from its pin and its output buffer 50 um from the
# M7 track to its south pin, and the jogs overflowed the corridor's edges.
# Each bit now gets a row of its own cells in order (input buffers, first
# register, the cells between, second register, output buffers) under its
# pins. The corridor is cut into tiles of BITS_PER_TILE bits, whose bits are
# spread over the region's rows, so every tile is filled alike.
proc follow_buffers {net} {
  set cells {}
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set next $inst
        break
      }
    }
    if {$next eq ""} { break }
    lappend cells $next
    set net [[$next findITerm Y] getNet]
  }
  return $cells
}

# A port buffer for a port that drives or is driven by logic directly. The
# placer's timing repair took some of the pass-through's input buffers out,
# and the chains' old ends lost theirs with their nets. An input keeps its
# own net, whose name is the port's, and its loads move to a new net behind
# the buffer; an output moves to a new net in front of it.
proc buffer_port {block bterm name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
lassign $::env(LSC_CORRIDOR) corridor_left corridor_right
set left [expr {round($corridor_left * $dbu)}]
set right [expr {round($corridor_right * $dbu)}]
set stage_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_passthru\.(first|out)_data\\?\[(\d+)\\?\]} $name -> stage bit]} {
    dict set stage_of "data$bit" $stage $inst
  } elseif {[regexp {^u_passthru\.(first|out)_valid} $name -> stage]} {
    dict set stage_of valid $stage $inst
  }
}

set bits {}
set output_cells {}
foreach key [dict keys $stage_of] {
  if {$key eq "valid"} {
    set pin pt_in_valid
  } else {
    set pin "pt_in_data\[[string range $key 4 end]\]"
  }
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || ![dict exists $stage_of $key first] || ![dict exists $stage_of $key out]} {
    utl::error FLW 9704 "pass-through bit $key has no pin or register"
  }
  set first [dict get $stage_of $key first]
  set second [dict get $stage_of $key out]
  set inputs [follow_buffers [$bterm getNet]]
  if {[llength $inputs] == 0} {
    set inputs [list [buffer_port $block $bterm "[string map {[ _ ] {}} [$bterm getName]]_buffer"]]
  }
  set_dont_touch [get_cells [[lindex $inputs 0] getName]]
  set outputs [follow_buffers [[$second findITerm QN] getNet]]
  set row [concat $inputs [list $first] \
    [follow_buffers [[$first findITerm QN] getNet]] [list $second] $outputs]

  lappend output_cells [list $second {*}[lrange $outputs 0 end-1]]
  lappend bits [list [pin_x $bterm] $row]
}
set bits [lsort -integer -index 0 $bits]

lassign $::env(LSC_REGION) region_left region_bottom region_right region_top
set row_height [expr {round(0.27 * $dbu)}]
set rows [expr {int(round(($region_top - $region_bottom) / 0.27))}]
set bits_per_tile $::env(BITS_PER_TILE)
set tiles [expr {int(ceil([llength $bits] / double($bits_per_tile)))}]
set tile_width [expr {($right - $left) / double($tiles)}]
set bottom [expr {round($region_bottom * $dbu)}]
set placed 0
for {set tile 0} {$tile < $tiles} {incr tile} {
  set members [lrange $bits [expr {$tile * $bits_per_tile}] [expr {($tile + 1) * $bits_per_tile - 1}]]
  set count [llength $members]
  set tile_left [expr {$left + $tile * $tile_width}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set cells [lindex $members $slot 1]
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    set x [expr {round($tile_left + ($tile_width - $width) / 2.0)}]
    set y [expr {$bottom + int(($slot + 0.5) * $rows / $count) * $row_height}]
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      if {[$cell getGroup] eq "NULL"} { $group addInst $cell }
      incr x [[$cell getMaster] getWidth]
      incr placed
    }
  }
}
utl::info FLW 9705 "[llength $bits] pass-through bits in $tiles tiles of rows, $placed cells placed"

# Each clock gate at the middle of the registers it drives, so that its
# branch of the tree spreads evenly across the corridor
foreach inst [$block getInsts] {
  if {![string match u_passthru.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} { continue }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { continue }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The pass-through chains again, by the new locations
set chains_all $::env(SCAN_CHAINS)
set ::env(SCAN_CHAINS) [list dsp_clk [dict get $chains_all dsp_clk]]
set ::scan_report_keep 1
source [file join [file dirname [info script]] scan_stitch.tcl]
set ::env(SCAN_CHAINS) $chains_all

# Port buffers of the new chain ends
foreach index [dict get $chains_all dsp_clk] {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set buffer [buffer_port $block $bterm "scan_out${index}_buffer"]
  $buffer setLocation {*}[[$driver getInst] getLocation]
}

# The wire from each bit's output inverter to its port buffer stays as it is
# laid here, a few microns long. The repairs had strung buffers on it out of
# the row, which cost up to 100 ps on the 450 ps output budget. The
# register's own output, which also feeds the next scan flop, stays free for
# hold repair. Held last, after the chains and their port buffers.
foreach cells $output_cells {
  foreach cell [lrange $cells 1 end] {
    set_dont_touch [get_nets [[[$cell findITerm Y] getNet] getName]]
  }
}

# Port buffers of the north edge under their pins
# The placer left some over a partition, where the legalizer then pushed
# them into the strips: scan_out[26]'s buffer went 120 um down the west
# strip, and the net from it to its pin in the middle of the north edge ran
# over DCK and RCK0 on the corridor's M7.
set die_top [[$block getDieArea] yMax]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match pt_* [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  if {[$box yMax] != $die_top} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} { continue }
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation $x [expr {round(($region_top - 1.0) * $dbu)}]
  incr moved_ports
}
utl::info FLW 9706 "$moved_ports port buffers of the north edge under their pins"

source [file join [file dirname [info script]] strip_repeaters.tcl]

global_connect
