# Top level sign-off settings of both revisions

# core_clk and cfg_clk come from one source with aligned edges
related_clocks = [["core_clk", "cfg_clk"]]

# The design's bench has its twelve runs, so this run stands as an extra
# bench. The parseval run plays ecofloor and firstfail too.
[[extra_bench]]
top = "lsc_tb"
files = ["tb/*.sv"]
plusargs = ["+test=cfgreset"]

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

# AXI4-Lite ports that the register block does not use
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "address bits 1:0 and the protection bits are ignored, and no register has a writable bit in byte lane 3 (interface, AXI4-Lite slave)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR, whose bit 0 is 0 (interface, AXI4-Lite slave)"
