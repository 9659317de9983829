# Top level before the tree: the shared steps, then the channel openings at
# the partitions' clock pins emptied for the tree's buffers

source [file join [file dirname [info script]] before_cts.tcl]

set emptied 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match opening_fill_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr emptied
  }
}
utl::info FLW 9708 "$emptied fill cells taken out of the channel openings for the clock tree"
