# Range checker in revision 4: revision 3's settings, with the zero count that
# ends a frame and the queue's overflow forgotten at the realignment; power
# and static drop judged at the slow corner
include = ["signoff/rck.limits.toml", "signoff/rck_shared.toml"]
name = "rck-r4"
design = "build/eco4/designs/rck.json"

[files]
synth = "build/eco4/syn/rck/synth.v"
def = "build/flow/rck/results/asap7/rck/r4/6_final.def"
gds = "build/flow/rck/results/asap7/rck/r4/6_final.gds"

[power]
corner = "SS"

# Power at SS on the workload. Revision 3's first layout drew 42.1 mW at
# RCK, most of it in the memories' clock pins (run record
# "Revision 3: power breakdown at SS", section Summary)
[[goal]]
figure = "power_mw"
max = 33

# Revision 3's layout is the start: the top's drop-in keeps RCK's outline and
# pins
[frozen]
start = "build/flow/rck/results/asap7/rck/r3/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "revision 4 lays RCK out afresh inside revision 3's outline, with every pin where revision 3 has it; its RTL changes no port, so no pin moves"

# Hand-off views, which make views builds and views/r4 holds
[[rebuilt]]
committed = "views/r4/rck/rck.lef"
built = "build/views/r4/rck/rck.lef"

[[rebuilt]]
committed = "views/r4/rck/rck_*.lib"
built = "build/views/r4/rck/rck_*.lib"

[[rebuilt]]
committed = "views/r4/rck/rck_*.sdc"
built = "build/views/r4/rck/rck_*.sdc"

[[rebuilt]]
committed = "views/r4/rck/rck.pins"
built = "build/views/r4/rck/rck.pins"
