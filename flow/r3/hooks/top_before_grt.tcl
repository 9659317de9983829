# Top level before global routing: the shared steps, and no capacity cut on
# the corridor's M7

source [file join [file dirname [info script]] .. .. hooks pin_edges.tcl]

# Revisions 0 to 2 cut the corridor's M7 capacity over each partition, so that
# no other net would be planned there. The gcells at the edges of that cut,
# the row above each partition or the column at the corridor's edge, came
# out short of tracks for the pass-through: 1,077 tracks over in revision 2.
# Cut edges ended on gcell boundaries, or one cut down the whole die, only
# moved that row or column. Without the cut none is over, and no other net is
# planned on M6 or M7 over a partition, since the partitions' M6 and M7
# obstructions and the interface nets' layer ranges keep them off.
