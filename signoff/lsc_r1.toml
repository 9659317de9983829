# Top level, revision 1: the FIRST_FAIL register, laid out as an ECO on the
# base, over revision 1 of RCK and the base DCK
include = ["signoff/lsc.limits.toml", "signoff/lsc_shared.toml"]
name = "lsc-r1"
design = "build/eco/design.json"

[vars]
rck_views = "build/flow/rck/results/asap7/rck/eco1"
dck_views = "build/flow/dck/results/asap7/dck/base"

[files]
synth = "build/eco/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/eco1/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/eco1/6_final.gds"

# The base revision's routed layout is the start
[frozen]
start = "build/flow/lsc/results/asap7/lsc/base/6_final.def"
keep = ["outline", "pins", "pin_order", "clock_tree"]
reason = "revision 1 adds the FIRST_FAIL register to u_regs on the spare cells and free sites beside it"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# Hardened partitions
[[macro]]
name = "rck"
lef = "$rck_views/rck.lef"
gds = "$rck_views/6_final.gds"
lib = { slow = "$rck_views/rck_wc.lib", typical = "$rck_views/rck_tc.lib", fast = "$rck_views/rck_bc.lib" }
report = "build/signoff/rck_r1/report.json"

[[macro]]
name = "dck"
lef = "$dck_views/dck.lef"
gds = "$dck_views/6_final.gds"
lib = { slow = "$dck_views/dck_wc.lib", typical = "$dck_views/dck_tc.lib", fast = "$dck_views/dck_bc.lib" }
