# After the main global placement: the shared steps, then the spares

source [file join [file dirname [info script]] .. .. hooks after_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
