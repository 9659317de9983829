# Top level, revision 4: revision 3's function with one chirp count per range
# frame and stepping 0x04, laid out afresh over revision 4's partitions as a
# drop-in for revision 3
include = ["signoff/lsc.limits.toml", "signoff/lsc_shared.toml"]
name = "lsc-r4"
design = "build/eco4/design.json"

[vars]
rck_views = "build/flow/rck/results/asap7/rck/r4"
dck_views = "build/flow/dck/results/asap7/dck/r4"

[files]
synth = "build/eco4/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/r4/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/r4/6_final.gds"

# Power and static drop at the slow corner, where the hierarchy's drop is
# larger than at the typical one
[power]
corner = "SS"

# Power at SS on the workload. Revision 3's first layout drew 194.0 mW at
# the top, partitions included, most of it in the memories' clock pins
# (run record "Revision 3: power breakdown at SS", section Summary)
[[goal]]
figure = "power_mw"
max = 158

# Revision 3's routed top is the start: the SoC lands on the same pins
[frozen]
start = "build/flow/lsc/results/asap7/lsc/r3/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "revision 4 is a new mask set that drops in for revision 3: every signal and supply pin, and the outline, are revision 3's, which are revision 2's"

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
report = "build/signoff/rck_r4/report.json"

[[macro]]
name = "dck"
lef = "$dck_views/dck.lef"
gds = "$dck_views/6_final.gds"
lib = { slow = "$dck_views/dck_wc.lib", typical = "$dck_views/dck_tc.lib", fast = "$dck_views/dck_bc.lib" }
report = "build/signoff/dck_r4/report.json"

# Hand-off views, which make views builds and views/r4 holds
[[rebuilt]]
committed = "views/r4/lsc/lsc.lef"
built = "build/views/r4/lsc/lsc.lef"

[[rebuilt]]
committed = "views/r4/lsc/lsc_*.lib"
built = "build/views/r4/lsc/lsc_*.lib"

[[rebuilt]]
committed = "views/r4/lsc/lsc_*.sdc"
built = "build/views/r4/lsc/lsc_*.sdc"

[[rebuilt]]
committed = "views/r4/lsc/lsc.pins"
built = "build/views/r4/lsc/lsc.pins"

# The frame alignment runs of revision 4, which the design's bench list
# leaves out because they fail on revisions 0 to 3 by design
[[extra_bench]]
top = "lsc_tb"
files = ["tb/*.sv"]
plusargs = ["+test=skew", "+test=rejoin", "+test=window", "+test=stale"]
