# Top level after the grid: the blockages of revisions 0 to 2, then the
# supply pins against revision 2's

source [file join [file dirname [info script]] .. .. hooks top_blockages.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]
