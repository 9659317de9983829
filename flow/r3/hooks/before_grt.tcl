# Before global routing: one clock buffer for each memory's gates, then the
# shared steps

# The tree hook hangs every memory clock gate on a copy of the buffer above
# its nearest leaf, one copy a gate. A bank's two gates then put two large
# buffers on a trunk net: on RCK's west trunk four of them slowed the
# registers below it, whose skew reached 50.9 ps at SS against 44.4. The
# gates of one memory share its first copy, and the other copies go.
set block [ord::get_db_block]
set shared [dict create]
set removed 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match clkbuf_memory_* $name]} { continue }
  set copy [$block findInst $name]
  set net [[$copy findITerm Y] getNet]
  set gates {}
  set memory ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set gate [$iterm getInst]
    lappend gates $iterm
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set memory [[$load getInst] getName] }
    }
  }
  if {$memory eq ""} { continue }
  if {![dict exists $shared $memory]} {
    dict set shared $memory $net
    continue
  }
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect [dict get $shared $memory]
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 9814 "[dict size $shared] memories on a clock buffer each, $removed copies removed"

# Each memory's buffer one level up
# The copy stands at the leaf buffers' level, and the gate after it made the
# memories 44 ps later than the registers' mean at SS. Fed from the net
# above, the gate takes the place of a leaf buffer.
set lifted 0
dict for {memory net} $shared {
  set input NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set input [[$iterm getInst] findITerm A] }
  }
  set parent NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "NULL"} { continue }
  set above [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $above
  incr lifted
}
utl::info FLW 9815 "$lifted memory clock buffers fed one level up"

source [file join [file dirname [info script]] .. .. hooks pin_edges.tcl]
