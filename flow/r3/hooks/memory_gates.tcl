# Memory clock gates sized for their pins

# Revision 3 gates every memory clock pin in the memory wrapper. A memory
# clock pin loads 25 fF, and the wrapper's ICGx1 took 150 ps at SS to drive
# it, which clocked the memories well after the registers and put 130 ps
# more into the partition view's latest clock path. The placer keeps each
# gate within a few microns of its pin; set there by hand, in front of the
# pins, the gates and their clock buffers crowded the banks' pin channels,
# and the registers' skew at SS rose from 38.7 to 46.4 ps.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 9813 "no clock gate master $::env(MEMORY_GATE_CELL)"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $gate_master
        incr count
      }
    }
  }
}
utl::info FLW 9811 "$count memory clock gates are $::env(MEMORY_GATE_CELL)"
