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
# buffer may still be sized.
set block [ord::get_db_block]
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
    } elseif {[string match INV* $master]} {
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
  set_dont_touch [get_nets [$port_net getName]]
  incr kept
}
utl::info FLW 9703 "$kept pass-through outputs driven from over the corridor, $removed repeaters taken out"
