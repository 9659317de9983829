# Range checker in revision 2: revision 1's layout, whose power and static
# drop are judged at the slow corner, where the hierarchy's drop is larger
include = ["signoff/rck.limits.toml", "signoff/rck_shared.toml"]
name = "rck-r2"
design = "build/eco/designs/rck.json"

[files]
synth = "build/eco/syn/rck/synth.v"
def = "build/flow/rck/results/asap7/rck/eco1/6_final.def"
gds = "build/flow/rck/results/asap7/rck/eco1/6_final.gds"

[power]
corner = "SS"

# The base revision's routed layout is the start
[frozen]
start = "build/flow/rck/results/asap7/rck/base/6_final.def"
keep = ["outline", "pins", "pin_order", "clock_tree"]
reason = "revision 1 changes only the Parseval compares' logic, on the spare cells and free sites beside them"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# Hand-off views, which make views builds and views/ holds
[[rebuilt]]
committed = "views/r2/rck/rck.lef"
built = "build/views/r2/rck/rck.lef"

[[rebuilt]]
committed = "views/r2/rck/rck_*.lib"
built = "build/views/r2/rck/rck_*.lib"

[[rebuilt]]
committed = "views/r2/rck/rck_*.sdc"
built = "build/views/r2/rck/rck_*.sdc"

[[rebuilt]]
committed = "views/r2/rck/rck.pins"
built = "build/views/r2/rck/rck.pins"
