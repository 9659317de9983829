include = "signoff/lsc.limits.toml"
design = "design.json"

# core_clk and cfg_clk come from one source with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

# Where the partitions' placed or routed views are written
[vars]
rck_views = "build/flow/rck/results/asap7/rck/base"
dck_views = "build/flow/dck/results/asap7/dck/base"

[files]
synth = "build/syn/lsc/synth.v"
def = "build/flow/lsc/results/asap7/lsc/base/6_final.def"
gds = "build/flow/lsc/results/asap7/lsc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsc_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsc_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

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

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own synchronizer (u_core_rst_sync, u_cfg_rst_sync)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the synchronizers, so the tester drives both resets straight into the logic and holds them while clocks run"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; in RTL scan_out is tied low"
