include = ["signoff/rck.limits.toml", "signoff/rck_shared.toml"]
design = "designs/rck.json"

[files]
synth = "build/flow/rck/results/asap7/rck/base/1_2_yosys.v"
def = "build/flow/rck/results/asap7/rck/base/6_final.def"
gds = "build/flow/rck/results/asap7/rck/base/6_final.gds"

# Hand-off views, which make views builds and views/ holds
[[rebuilt]]
committed = "views/r0/rck/rck.lef"
built = "build/views/r0/rck/rck.lef"

[[rebuilt]]
committed = "views/r0/rck/rck_*.lib"
built = "build/views/r0/rck/rck_*.lib"

[[rebuilt]]
committed = "views/r0/rck/rck_*.sdc"
built = "build/views/r0/rck/rck_*.sdc"

[[rebuilt]]
committed = "views/r0/rck/rck.pins"
built = "build/views/r0/rck/rck.pins"
