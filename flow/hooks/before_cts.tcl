# Memory clock pins off the clock net while the tree is built

# The tree builder would put the memories on a tree of their own, balanced
# apart from the registers and well ahead of them. Their clock pins are
# disconnected here, and after_cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    set pin_name [[$iterm getMTerm] getName]
    if {![sta::is_clock [get_pins [$inst getName]/$pin_name]]} { continue }
    lappend ::memory_clock_pins [list [$inst getName] $pin_name]
    $iterm disconnect
  }
}
utl::info FLW 9801 "[llength $::memory_clock_pins] memory clock pins taken off the clock net"
