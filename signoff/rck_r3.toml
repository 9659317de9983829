# Range checker in revision 3: revision 1's function laid out afresh with
# revision 3's pins, spares and tie routing; power and static drop judged at
# the slow corner
include = ["signoff/rck.limits.toml", "signoff/rck_shared.toml"]
name = "rck-r3"
design = "build/eco3/designs/rck.json"

[files]
synth = "build/eco3/syn/rck/synth.v"
def = "build/flow/rck/results/asap7/rck/r3/6_final.def"
gds = "build/flow/rck/results/asap7/rck/r3/6_final.gds"

[power]
corner = "SS"

# Power at SS on the workload. Revision 3's first layout drew 42.1 mW at
# RCK, most of it in the memories' clock pins (run record
# "Revision 3: power breakdown at SS", section Summary)
[[goal]]
figure = "power_mw"
max = 33

# Revision 2's layout is the start: the top's drop-in keeps RCK's outline and
# pins
[frozen]
start = "build/flow/rck/results/asap7/rck/eco1/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "revision 3 lays RCK out afresh inside revision 2's outline, with every pin where revision 2 has it; no pin has a reason to move, so none does"

# Hand-off views, which make views builds and views/r3 holds
[[rebuilt]]
committed = "views/r3/rck/rck.lef"
built = "build/views/r3/rck/rck.lef"

[[rebuilt]]
committed = "views/r3/rck/rck_*.lib"
built = "build/views/r3/rck/rck_*.lib"

[[rebuilt]]
committed = "views/r3/rck/rck_*.sdc"
built = "build/views/r3/rck/rck_*.sdc"

[[rebuilt]]
committed = "views/r3/rck/rck.pins"
built = "build/views/r3/rck/rck.pins"
