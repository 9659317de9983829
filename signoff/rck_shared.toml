# Range checker sign-off settings of both revisions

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
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.40]           # a top register, the strip from RCK3, pin skew and spare
output_ns = [0.0, 0.41]          # the strip, the top's logic and register, pin skew and spare

[[timing.port]]
name = ["frame_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.61]          # to DCK's registers, with no top register between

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
sdc = ["constraints/rck_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rck_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rck_shift.sdc"]

# Bank register files
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The Doppler checker's log memory, which the top's testbench instantiates
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; in RTL scan_out is tied low"
