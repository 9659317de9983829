# Doppler checker in revision 4: revision 3's settings, with the window taken
# once per group; power and static drop judged at the slow corner
include = "signoff/dck.limits.toml"
name = "dck-r4"
design = "build/eco4/designs/dck.json"

[power]
corner = "SS"

[files]
synth = "build/eco4/syn/dck/synth.v"
def = "build/flow/dck/results/asap7/dck/r4/6_final.def"
gds = "build/flow/dck/results/asap7/dck/r4/6_final.gds"

# Power at SS on the workload. Revision 3's first layout drew 20.3 mW at
# DCK, most of it in the memories' clock pins (run record
# "Revision 3: power breakdown at SS", section Summary)
[[goal]]
figure = "power_mw"
max = 17.5

# Revision 3's layout is the start: the top's drop-in keeps DCK's outline and
# pins
[frozen]
start = "build/flow/dck/results/asap7/dck/r3/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "revision 4 lays DCK out afresh inside revision 3's outline, with every pin where revision 3 has it, so that the top's taps and interface nets meet the same pins"

# Port budgets, derived from the top's (the outside share of each)
[[timing.port]]
name = ["tap_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.36]           # the top's 0.32 and its crossing of the edge strip

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rng_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.61]           # RCK's registers, with the route up the strip between

[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.30]           # a top register and the route from the top's region
output_ns = [0.0, 0.28]          # the route to the top's region and its register

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dck_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dck_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dck_shift.sdc"]

# Signature log memories
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

# The range checkers' bank register file, which the top's testbench instantiates
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; in RTL scan_out is tied low"

# Hand-off views, which make views builds and views/r4 holds
[[rebuilt]]
committed = "views/r4/dck/dck.lef"
built = "build/views/r4/dck/dck.lef"

[[rebuilt]]
committed = "views/r4/dck/dck_*.lib"
built = "build/views/r4/dck/dck_*.lib"

[[rebuilt]]
committed = "views/r4/dck/dck_*.sdc"
built = "build/views/r4/dck/dck_*.sdc"

[[rebuilt]]
committed = "views/r4/dck/dck.pins"
built = "build/views/r4/dck/dck.pins"
