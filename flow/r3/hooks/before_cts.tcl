# Memory clock gates off the clock net while the tree is built

# As in revisions 0 to 2 (hooks/before_cts.tcl), the tree builder would put
# the memories on a tree of their own, balanced apart from the registers. In
# revision 3 each memory clock pin is driven by its own clock gate, so the
# gate's clock input is taken off the net instead of the pin, and the shared
# after_cts.tcl hangs each gate on the register tree: a copy of the buffer
# one level above the nearest leaf, so that gate and leaf buffer stand at the
# same level. A memory clock pin with no gate in front of it is taken off as
# before.
set block [ord::get_db_block]
set ::memory_clock_pins {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    set pin_name [[$iterm getMTerm] getName]
    if {![sta::is_clock [get_pins [$inst getName]/$pin_name]]} { continue }
    set gate NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} {
      lappend ::memory_clock_pins [list [$inst getName] $pin_name]
      $iterm disconnect
      continue
    }
    set clock_input [$gate findITerm CLK]
    if {[$clock_input getNet] eq "NULL"} { continue }
    lappend ::memory_clock_pins [list [$gate getName] CLK]
    $clock_input disconnect
    incr gates
  }
}
utl::info FLW 9812 "[llength $::memory_clock_pins] memory clock inputs taken off the clock net, $gates of them clock gates"
