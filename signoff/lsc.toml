include = ["signoff/lsc.limits.toml", "signoff/lsc_shared.toml"]
design = "design.json"

# Where the partitions' placed or routed views are written
[vars]
rck_views = "build/flow/rck/results/asap7/rck/base"
dck_views = "build/flow/dck/results/asap7/dck/base"

[files]
synth = "build/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/base/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/base/6_final.gds"

# Hardened partitions
[[macro]]
name = "rck"
lef = "$rck_views/rck.lef"
gds = "$rck_views/6_final.gds"
lib = { slow = "$rck_views/rck_wc.lib", typical = "$rck_views/rck_tc.lib", fast = "$rck_views/rck_bc.lib" }

[[macro]]
name = "dck"
lef = "$dck_views/dck.lef"
gds = "$dck_views/6_final.gds"
lib = { slow = "$dck_views/dck_wc.lib", typical = "$dck_views/dck_tc.lib", fast = "$dck_views/dck_bc.lib" }

# Hand-off views, which make views builds and views/ holds
[[rebuilt]]
committed = "views/r0/lsc/lsc.lef"
built = "build/views/r0/lsc/lsc.lef"

[[rebuilt]]
committed = "views/r0/lsc/lsc_*.lib"
built = "build/views/r0/lsc/lsc_*.lib"

[[rebuilt]]
committed = "views/r0/lsc/lsc_*.sdc"
built = "build/views/r0/lsc/lsc_*.sdc"

[[rebuilt]]
committed = "views/r0/lsc/lsc.pins"
built = "build/views/r0/lsc/lsc.pins"
