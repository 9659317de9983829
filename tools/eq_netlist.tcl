# Placed netlist for the equivalence check, written by laypnr from a copy of the database

read_db $::env(EQ_ODB)
write_verilog $::env(EQ_PLACED)

# Check copy
# The RTL ties every scan_out to 0 and the chains are stitched in layout, so
# the ports come off here and off the reference. The nets stay as plain wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_CHECKED)
