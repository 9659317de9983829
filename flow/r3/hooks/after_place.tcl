# After the main global placement: the shared steps, the memories' clock
# gates, then the spares

source [file join [file dirname [info script]] .. .. hooks after_place.tcl]
source [file join [file dirname [info script]] memory_gates.tcl]
source [file join [file dirname [info script]] spares.tcl]
