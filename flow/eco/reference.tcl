# Reference netlist of a later change: its synthesis with the base's scan

# The changed RTL's netlist gets the base's scan flops and chains, so that the
# routed base and this netlist differ only where the function changed. Flops
# that the base lacks join a chain of their clock ahead of its scan output, in
# name order: SCAN_TAIL_CHAINS pairs each clock port with that scan output.
# Usage: ECO_NETLIST, DESIGN_NAME, SCAN_ORDER (from scan_order.tcl),
# BASE_SCAN_REPORT, REFERENCE_NETLIST and SCAN_REPORT for the results, optional
# SCAN_TAIL_CHAINS, in the flow's environment

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] .. hooks scan_swap.tcl]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A flop's Q, from an inverter on its QN that the netlist has or a new one
proc q_net {inst} {
  set qn [output_net $inst QN]
  foreach iterm [$qn getITerms] {
    set reader [$iterm getInst]
    if {[regexp {^INV} [[$reader getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [output_net $reader Y]
    }
  }
  set inverter [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx1_ASAP7_75t_R] \
    "[$inst getName]_scan_q"]
  [$inverter findITerm A] connect $qn
  return [output_net $inverter Y]
}

proc source_net {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no flop $name in the changed netlist" }
  if {$kind eq "qn"} {
    return [output_net $inst QN]
  }
  return [q_net $inst]
}

# A scan output gets a buffer from its last flop, in place of its tie cell
proc drive_port {name source} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_scan_buffer"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

# The base's chains
set channel [open $::env(SCAN_ORDER)]
set stitched 0
set outputs {}
foreach line [split [read -nonewline $channel] \n] {
  lassign $line what name kind source
  if {$what eq "si"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the base's scan flop $name is not in the changed netlist" }
    [$inst findITerm SI] connect [source_net $kind $source]
    incr stitched
  } elseif {$what eq "so"} {
    dict set outputs $name [list $kind $source]
  } else {
    error "unread line in $::env(SCAN_ORDER): $line"
  }
}
close $channel

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# New flops, ahead of their clock's tail chain
set tails [expr {[info exists ::env(SCAN_TAIL_CHAINS)] ? $::env(SCAN_TAIL_CHAINS) : {}}]
set new {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new [$inst getName]
  }
}
foreach name [lsort $new] {
  set inst [$block findInst $name]
  set clock [clock_port $inst]
  if {![dict exists $tails $clock]} {
    error "new flop $name on $clock, for which SCAN_TAIL_CHAINS names no chain"
  }
  set tail [dict get $tails $clock]
  lassign [dict get $outputs $tail] kind source
  [$inst findITerm SI] connect [source_net $kind $source]
  dict set outputs $tail [list qn $name]
  puts "new flop $name on $clock, ahead of $tail"
}
dict for {name entry} $outputs {
  drive_port $name [source_net {*}$entry]
}

# The base's chain report, with the new flops counted in
set added {}
foreach name [lsort $new] {
  set tail [dict get $tails [clock_port [$block findInst $name]]]
  regexp {\[(\d+)\]$} $tail -> chain
  dict incr added $chain
  dict set last $chain $name
}
set input [open $::env(BASE_SCAN_REPORT)]
set output [open $::env(SCAN_REPORT) w]
foreach line [split [read -nonewline $input] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) \.\.\. (\S+)$} $line -> chain clock flops first final]
      && [dict exists $added $chain]} {
    set line [format "%-6d %-10s %6d  %s ... %s" $chain $clock [expr {$flops + [dict get $added $chain]}] \
      $first [dict get $last $chain]]
  }
  puts $output $line
}
close $input
close $output
puts "reference: $stitched scan inputs as in the base, [llength $new] new flops, [dict size $outputs] scan outputs"

write_verilog $::env(REFERENCE_NETLIST)
