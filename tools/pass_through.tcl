# Wire values, then the top's pass-through outputs held to M6 and M7 with laypnr

source [file join [file dirname [info script]] .. flow hooks rc.tcl]

# Each output runs 270 um from its register to the south edge, over the
# partitions, where only the corridor's M6 and M7 are open. Without a layer
# range the repairs estimated it at the average wire value and strung
# repeaters down the west strip and along the channels to the corridor.
set outputs [get_ports pt_out* -filter "direction == output"]
set_net_routing -layers M6-M7 [get_nets -of_objects $outputs]
