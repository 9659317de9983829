# Top level, trial of revision 3: every stepping bit flipped in metal on
# revision 3's routed top, stepping 0xFC
include = ["signoff/lsc.limits.toml", "signoff/lsc_shared.toml"]
name = "lsc-r3-trial"
design = "build/eco3t/design.json"

[vars]
rck_views = "build/flow/rck/results/asap7/rck/r3"
dck_views = "build/flow/dck/results/asap7/dck/r3"

# The trial's layout is a metal change on revision 3's netlist; its RTL is
# synthesized on its own (make trial-syn) so that the equivalence check
# compares like with like
[files]
synth = "build/eco3t/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/r3trial/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/r3trial/6_final.gds"

# Power and static drop at the slow corner, where the hierarchy's drop is
# larger than at the typical one
[power]
corner = "SS"

# Revision 3's routed top is the start
[frozen]
start = "build/flow/lsc/results/asap7/lsc/r3/6_final.def"
keep = ["base_layers", "outline", "pins", "pin_order", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the trial changes only wires and vias below M4: each stepping bit's load moves from its tie cell to the tie cell of the other value beside it, which revision 3's layout holds for that purpose"

# A metal-only change adds no cell: the ID cells of the other value carry it
[[goal]]
figure = "cells_added"
max = 0

# Nor does it move one, so every mask below the first metal is revision 3's
[[goal]]
figure = "cells_moved"
max = 0

# DCK's frame tracker stops its beat count at 255 only in a column 0 of 256
# beats or more, and the bench asserts at the Doppler taps that no column 0
# passes 128 beats
[[coverage.exclude]]
module = "dck_frame"
text = ["if (index_next != 8'hFF)"]
reason = "the count stops at 255 only in a column 0 of 256 beats or more, which the interface rules out with N/2 beats a column, at most 128 (Interface, Doppler engine beats); later columns count only up to column 0's length"

# Hardened partitions
[[macro]]
name = "rck"
lef = "$rck_views/rck.lef"
gds = "$rck_views/6_final.gds"
lib = { slow = "$rck_views/rck_wc.lib", typical = "$rck_views/rck_tc.lib", fast = "$rck_views/rck_bc.lib" }
report = "build/signoff/rck_r3/report.json"

[[macro]]
name = "dck"
lef = "$dck_views/dck.lef"
gds = "$dck_views/6_final.gds"
lib = { slow = "$dck_views/dck_wc.lib", typical = "$dck_views/dck_tc.lib", fast = "$dck_views/dck_bc.lib" }
report = "build/signoff/dck_r3/report.json"
