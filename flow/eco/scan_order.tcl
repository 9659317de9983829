# Scan chains of a routed design, for the reference netlist of a later change

# Each line gives a scan input and what feeds it, through buffers and
# inverters: a flop's QN (qn) or its complement (q), or an input port. Each
# scan output port gets the flop that drives it.
# Usage: DESIGN_DB=6_final.odb SCAN_ORDER=out.txt

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inverted} {
          error "scan input [$bterm getName] reaches [$net getName] inverted"
        }
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list [expr {$inverted ? "q" : "qn"}] [$inst getName]]
    } elseif {[$inst isBlock] && !$inverted} {
      return [list block "[$inst getName]/[[$driver getMTerm] getName]"]
    } else {
      error "scan path through [$inst getName] ($master) on [$net getName]"
    }
  }
  error "scan path from [$net getName] is too deep"
}

set channel [open $::env(SCAN_ORDER) w]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no scan input"
  }
  set source [scan_source $net]
  if {[lindex $source 0] eq "block"} {
    error "scan flop [$inst getName] takes its scan input from [lindex $source 1]"
  }
  puts $channel [concat si [list [$inst getName]] $source]
  incr flops
}
# A partition's chain reaches its scan output as the RTL wires it
set outputs 0
set from_blocks 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} { continue }
  set source [scan_source [$bterm getNet]]
  switch [lindex $source 0] {
    port { error "scan output [$bterm getName] is fed by input [lindex $source 1]" }
    block { incr from_blocks; continue }
  }
  puts $channel [concat so [list [$bterm getName]] $source]
  incr outputs
}
close $channel
puts "scan order: $flops scan flops, $outputs scan outputs, $from_blocks from partitions"
