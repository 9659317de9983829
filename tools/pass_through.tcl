# Wire values, then the top's pass-through outputs held to M6 and M7 with laypnr

source [file join [file dirname [info script]] .. flow hooks rc.tcl]

# Each output runs 270 um from its register to the south edge, over the
# partitions, where only the corridor's M6 and M7 are open. Without a layer
# range the repairs estimated it at the average wire value and strung
# repeaters down the west strip and along the channels to the corridor.
set outputs [get_ports pt_out* -filter "direction == output"]
set_net_routing -layers M6-M7 [get_nets -of_objects $outputs]

# The partitions' interface nets run 200 um and more up the strips. On M2 and
# M3 (about 40 ohm/um) the repairs put a buffer every 15 um and the scan_in
# routes to RCK3 still missed by 26 ps, so these nets, and the buffers that
# come onto them, keep to M4 to M6 (12 to 20 ohm/um). M7 is left out, since
# over the partitions it belongs to the pass-through: with it, seven such
# nets went down the corridor over DCK and RCK0 and along a channel. The scan
# ports' nets, which run in the strips from the die's corners, also get M7.
# The taps, which cross the strips straight to the die edge, and the clock
# stay as they are.
set interface_nets {}
foreach pin [get_pins -quiet {u_rck*/* u_dck/*}] {
  if {[regexp {/(tap_|core_clk$)} [get_full_name $pin]]} { continue }
  lappend interface_nets {*}[get_nets -quiet -of_objects $pin]
}
set scan_nets [get_nets -quiet -of_objects [get_ports {scan_in* scan_out*}]]
if {[llength $interface_nets] > 0} {
  set_net_routing -layers M4-M6 $interface_nets
}
# The nets between the strips' repeaters also get M7, on which they run up
# the strips clear of the pass-through.
set repeater_nets [get_nets -quiet -of_objects [get_pins -quiet strip_repeater*/Y]]
if {[llength $repeater_nets] > 0} {
  set_net_routing -layers M4-M7 $repeater_nets
}
if {[llength $scan_nets] > 0} {
  set_net_routing -layers M4-M7 $scan_nets
}
