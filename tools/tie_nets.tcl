# Wire values, then the tie nets of the spares and ID cells held to M2 and M3 with laypnr

# Revision 3: the top's own settings of the earlier revisions come first
if {[info exists ::env(LSC_BLOCKS)]} {
  source [file join [file dirname [info script]] pass_through.tcl]
} else {
  source [file join [file dirname [info script]] .. flow hooks rc.tcl]
}

# A later change connects a spare, or flips a stepping bit, with a stub on
# the lowest metals. Tie nets that climb to M4 and above would have that
# change touch their masks too.
set tie_pins [get_pins -quiet -filter "direction == output" {spare*_tie*/* *.g_id.g_bit*.u_tie/* *.g_id.g_bit*.u_other/*}]
set tie_nets [get_nets -quiet -of_objects $tie_pins]
if {[llength $tie_nets] > 0} {
  set_net_routing -layers M2-M3 $tie_nets
}
