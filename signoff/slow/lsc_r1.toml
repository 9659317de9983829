# Power and static drop of the top, revision 1, at the slow corner, for the record.
# The partitions count with their own slow-corner runs.
include = ["signoff/lsc.limits.toml", "signoff/lsc_shared.toml"]
name = "lsc-r1-slow"
design = "build/eco/design.json"

[vars]
rck_views = "build/flow/rck/results/asap7/rck/eco1"
dck_views = "build/flow/dck/results/asap7/dck/base"

[files]
synth = "build/eco/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/eco1/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/eco1/6_final.gds"

# Each partition at its slow-corner run's power (build/signoff/slow_rck_r1 and
# slow_dck), since a run of the power and drop checks alone is not taken as
# the partition's own
[power]
corner = "SS"
macro_mw = { rck = 42.641, dck = 20.231 }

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
