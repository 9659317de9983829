# Top level after the main global placement: the steps of revisions 0 to 2,
# then the spares and the ID cells

source [file join [file dirname [info script]] .. .. hooks top_after_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] id_cells.tcl]
