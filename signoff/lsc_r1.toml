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
except = ["u_regs.g_first_fail.*"]
reason = "revision 1 adds the FIRST_FAIL register to u_regs; its 19 new flops join existing core_clk and cfg_clk leaves, which is the only change to the clock tree"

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

# Hand-off views, which make views builds and views/ holds
[[rebuilt]]
committed = "views/r1/lsc/lsc.lef"
built = "build/views/r1/lsc/lsc.lef"

[[rebuilt]]
committed = "views/r1/lsc/lsc_*.lib"
built = "build/views/r1/lsc/lsc_*.lib"

[[rebuilt]]
committed = "views/r1/lsc/lsc_*.sdc"
built = "build/views/r1/lsc/lsc_*.sdc"

[[rebuilt]]
committed = "views/r1/lsc/lsc.pins"
built = "build/views/r1/lsc/lsc.pins"

# DCK keeps the base revision's views
[[rebuilt]]
committed = "views/r1/dck/dck.lef"
built = "build/views/r1/dck/dck.lef"

[[rebuilt]]
committed = "views/r1/dck/dck_*.lib"
built = "build/views/r1/dck/dck_*.lib"

[[rebuilt]]
committed = "views/r1/dck/dck_*.sdc"
built = "build/views/r1/dck/dck_*.sdc"

[[rebuilt]]
committed = "views/r1/dck/dck.pins"
built = "build/views/r1/dck/dck.pins"
