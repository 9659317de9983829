# Power and static drop of RCK, revision 1, at the slow corner, for the record
include = ["signoff/rck.limits.toml", "signoff/rck_shared.toml"]
name = "rck-r1-slow"
design = "build/eco/designs/rck.json"

[files]
synth = "build/eco/syn/rck/synth.v"
def = "build/flow/rck/results/asap7/rck/eco1/6_final.def"
gds = "build/flow/rck/results/asap7/rck/eco1/6_final.gds"

[power]
corner = "SS"
