# Top level, revision 2: the ID register's own stepping, a metal-only change
# of revision 1's routed top, over revision 1 of RCK and the base DCK
include = ["signoff/lsc.limits.toml", "signoff/lsc_shared.toml"]
name = "lsc-r2"
design = "build/eco2/design.json"

[vars]
rck_views = "build/flow/rck/results/asap7/rck/eco1"
dck_views = "build/flow/dck/results/asap7/dck/base"

[files]
synth = "build/eco2/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/eco2/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/eco2/6_final.gds"

# Power and static drop at the slow corner, where the hierarchy's drop is
# larger than at the typical one
[power]
corner = "SS"

# Revision 1's routed layout is the start
[frozen]
start = "build/flow/lsc/results/asap7/lsc/eco1/6_final.def"
keep = ["base_layers", "outline", "pins", "pin_order", "clock_tree"]
reason = "revision 2 changes only wires and vias: the ID register's one changed bit (bit 0 of the stepping) is carried by spare gates that revision 1's layout already holds beside u_regs"

# A metal-only change adds no cell: the spare gates carry the new logic
[[goal]]
figure = "cells_added"
max = 0

# Nor does it move one, so every mask below the first metal is revision 1's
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
report = "build/signoff/rck_r2/report.json"

[[macro]]
name = "dck"
lef = "$dck_views/dck.lef"
gds = "$dck_views/6_final.gds"
lib = { slow = "$dck_views/dck_wc.lib", typical = "$dck_views/dck_tc.lib", fast = "$dck_views/dck_bc.lib" }
report = "build/signoff/dck_r2/report.json"

# Hand-off views, which make views builds and views/ holds
[[rebuilt]]
committed = "views/r2/lsc/lsc.lef"
built = "build/views/r2/lsc/lsc.lef"

[[rebuilt]]
committed = "views/r2/lsc/lsc_*.lib"
built = "build/views/r2/lsc/lsc_*.lib"

[[rebuilt]]
committed = "views/r2/lsc/lsc_*.sdc"
built = "build/views/r2/lsc/lsc_*.sdc"

[[rebuilt]]
committed = "views/r2/lsc/lsc.pins"
built = "build/views/r2/lsc/lsc.pins"

# DCK keeps the base revision's views
[[rebuilt]]
committed = "views/r2/dck/dck.lef"
built = "build/views/r2/dck/dck.lef"

[[rebuilt]]
committed = "views/r2/dck/dck_*.lib"
built = "build/views/r2/dck/dck_*.lib"

[[rebuilt]]
committed = "views/r2/dck/dck_*.sdc"
built = "build/views/r2/dck/dck_*.sdc"

[[rebuilt]]
committed = "views/r2/dck/dck.pins"
built = "build/views/r2/dck/dck.pins"
